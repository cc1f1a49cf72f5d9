// ----------------------------------------------------------------------------
// tb_page_tables.svh : builder of guest and host four-level tables
// ----------------------------------------------------------------------------
class tb_context_setup;
  int        index;
  bit        valid;
  bit        guest_enable;
  bit        host_enable;
  bit [15:0] did;
  bit [19:0] pasid;
  bit [27:0] guest_root;
  bit [27:0] host_root;
endclass

class tb_page;
  tb_context_setup setup;
  bit [47:0]       gva;
  string           kind;
  bit              checked;
  bit [3:0]        status;
  bit              stage;
  bit [1:0]        level;
endclass

class tb_page_tables;

  localparam bit [63:0] TABLE_FLAGS = 64'h7;

  tb_memory_image  image;
  tb_random        random;
  tb_context_setup contexts[$];
  bit [27:0]       next_frame;
  bit [27:0]       host_roots     [bit [15:0]];
  bit [27:0]       next_gpa       [bit [15:0]];
  int              next_region    [bit [15:0]];
  int              next_root_slot [bit [15:0]];
  bit [27:0]       table_location [bit [43:0]];

  function new(tb_memory_image image, tb_random random);
    this.image      = image;
    this.random     = random;
    this.next_frame = 28'h010_0000;
  endfunction

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  function bit [27:0] new_frame();
    next_frame = next_frame + 28'(1 + random.below(3));
    return next_frame;
  endfunction

  function bit [27:0] new_frame_block(int align);
    next_frame = ((next_frame + 28'(align)) / 28'(align)) * 28'(align);
    next_frame = next_frame + 28'(align - 1);
    return next_frame - 28'(align - 1);
  endfunction

  function bit [27:0] host_root_of(bit [15:0] did);
    if (!host_roots.exists(did))
      host_roots[did] = new_frame();
    return host_roots[did];
  endfunction

  // Guest physical pages of the ordinary allocator lie in the first 1 GB
  function bit [27:0] new_gpa(tb_context_setup setup, int align);
    bit [27:0] page;
    if (!setup.host_enable)
      return (align > 1) ? new_frame_block(align) : new_frame();
    if (!next_gpa.exists(setup.did))
      next_gpa[setup.did] = 28'h000_0100;
    page = next_gpa[setup.did];
    if (align > 1)
      page = ((page + 28'(align - 1)) / 28'(align)) * 28'(align);
    next_gpa[setup.did] = page + 28'((align > 1) ? align : 1);
    return page;
  endfunction

  // A fresh 1 GB guest physical region with its own host tables below
  // level 3; with own_line its level 3 entry also has a table line of its own
  function bit [27:0] new_gpa_region(bit [15:0] did, bit own_line = 1'b0);
    int region;
    if (!next_region.exists(did))
      next_region[did] = 16;
    region = next_region[did];
    if (own_line)
      region = ((region + 7) / 8) * 8;
    next_region[did] = own_line ? region + 8 : region + 1;
    return {1'b0, 9'(region), 18'h0};
  endfunction

  // A fresh guest VA with its own tables below the root; with own_line its
  // root entry also has a table line of its own
  function bit [47:0] new_root_region(tb_context_setup setup, bit own_line = 1'b0);
    int slot;
    if (!setup.guest_enable)
      return {8'h0, new_gpa_region(setup.did, own_line), 12'h0};
    if (!next_root_slot.exists(setup.index))
      next_root_slot[setup.index] = 8;
    slot = next_root_slot[setup.index];
    if (own_line)
      slot = ((slot + 7) / 8) * 8;
    next_root_slot[setup.index] = own_line ? slot + 8 : slot + 1;
    if (slot > 511)
      fail($sformatf("bench tables: context %0d has no free root entry", setup.index));
    return {9'(slot), 39'h0};
  endfunction

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------
  function tb_context_setup add_context(int index, bit valid, bit guest_enable, bit host_enable,
                                        bit [15:0] did, bit [19:0] pasid);
    tb_context_setup setup;
    setup              = new();
    setup.index        = index;
    setup.valid        = valid;
    setup.guest_enable = guest_enable;
    setup.host_enable  = host_enable;
    setup.did          = did;
    setup.pasid        = pasid;
    setup.host_root    = host_enable ? host_root_of(did) : 28'h0;
    setup.guest_root   = 28'h0;
    if (guest_enable) begin
      setup.guest_root = new_gpa(setup, 1);
      table_location[{did, setup.guest_root}] = place_table(setup, setup.guest_root);
    end
    contexts.push_back(setup);
    return setup;
  endfunction

  function bit [31:0] context_word(tb_context_setup setup, int word);
    case (word)
      0:       return tb_reference::context_id_word(setup.valid, setup.guest_enable, setup.host_enable, setup.did);
      1:       return {12'h0, setup.pasid};
      2:       return {4'h0, setup.guest_root};
      default: return {4'h0, setup.host_root};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Host tables
  // --------------------------------------------------------------------------
  function void host_map(bit [15:0] did, bit [27:0] gpa_page, bit [27:0] hpa_page, int leaf_level, bit [63:0] flags);
    bit [27:0] table_page;
    bit [39:0] address;
    bit [63:0] entry;
    table_page = host_root_of(did);
    for (int level = 4; level > leaf_level; level--) begin
      address = tb_reference::entry_address(table_page, tb_reference::host_index(gpa_page, level));
      entry   = image.read_word(address);
      if (!entry[PTE_PRESENT]) begin
        entry = {24'h0, new_frame(), 12'h0} | TABLE_FLAGS;
        image.write_word(address, entry);
      end
      table_page = entry[39:12];
    end
    address = tb_reference::entry_address(table_page, tb_reference::host_index(gpa_page, leaf_level));
    entry   = {24'h0, hpa_page, 12'h0} | flags | 64'h1;
    if (leaf_level > 1)
      entry[PTE_PAGE_SIZE] = 1'b1;
    image.write_word(address, entry);
  endfunction

  function bit [39:0] host_entry_address(bit [15:0] did, bit [27:0] gpa_page, int target_level);
    bit [27:0] table_page;
    bit [39:0] address;
    bit [63:0] entry;
    table_page = host_root_of(did);
    for (int level = 4; level >= 1; level--) begin
      address = tb_reference::entry_address(table_page, tb_reference::host_index(gpa_page, level));
      if (level == target_level)
        return address;
      entry      = image.read_word(address);
      table_page = entry[39:12];
    end
    return address;
  endfunction

  // --------------------------------------------------------------------------
  // Guest tables
  // --------------------------------------------------------------------------
  function bit [27:0] place_table(tb_context_setup setup, bit [27:0] gpa_page);
    bit [27:0] hpa_page;
    if (!setup.host_enable)
      return gpa_page;
    hpa_page = new_frame();
    host_map(setup.did, gpa_page, hpa_page, 1, 64'h2);
    return hpa_page;
  endfunction

  function bit [27:0] table_hpa(tb_context_setup setup, bit [27:0] gpa_page);
    if (table_location.exists({setup.did, gpa_page}))
      return table_location[{setup.did, gpa_page}];
    return gpa_page;
  endfunction

  function bit [39:0] guest_entry_address(tb_context_setup setup, bit [47:0] gva, int target_level);
    bit [27:0] table_page;
    bit [39:0] address;
    bit [63:0] entry;
    table_page = table_hpa(setup, setup.guest_root);
    for (int level = 4; level >= 1; level--) begin
      address = tb_reference::entry_address(table_page, tb_reference::guest_index(gva, level));
      if (level == target_level)
        return address;
      entry      = image.read_word(address);
      table_page = table_hpa(setup, entry[39:12]);
    end
    return address;
  endfunction

  function void guest_map(tb_context_setup setup, bit [47:0] gva, bit [27:0] gpa_page, int leaf_level, bit [63:0] flags);
    bit [27:0] table_page;
    bit [27:0] child_gpa;
    bit [39:0] address;
    bit [63:0] entry;
    table_page = table_hpa(setup, setup.guest_root);
    for (int level = 4; level > leaf_level; level--) begin
      address = tb_reference::entry_address(table_page, tb_reference::guest_index(gva, level));
      entry   = image.read_word(address);
      if (!entry[PTE_PRESENT]) begin
        child_gpa                            = new_gpa(setup, 1);
        table_location[{setup.did, child_gpa}] = place_table(setup, child_gpa);
        entry                                = {24'h0, child_gpa, 12'h0} | TABLE_FLAGS;
        image.write_word(address, entry);
      end
      table_page = table_hpa(setup, entry[39:12]);
    end
    address = tb_reference::entry_address(table_page, tb_reference::guest_index(gva, leaf_level));
    entry   = {24'h0, gpa_page, 12'h0} | flags | 64'h1;
    if (leaf_level > 1)
      entry[PTE_PAGE_SIZE] = 1'b1;
    image.write_word(address, entry);
  endfunction

  // --------------------------------------------------------------------------
  // Whole mappings
  // --------------------------------------------------------------------------
  function bit [27:0] random_host_page();
    return {4'hA, 24'(random.next())};
  endfunction

  // Map the 4 KB page of gva, the guest leaf at guest_level, the host leaf at host_level
  function void map_page(tb_context_setup setup, bit [47:0] gva, bit [63:0] guest_flags, bit [63:0] host_flags,
                         int guest_level, int host_level);
    bit [27:0] base;
    bit [27:0] gpa_page;
    bit [27:0] host_base;
    if (!setup.guest_enable)
      gpa_page = gva[39:12];
    else begin
      if (guest_level == 3) begin
        base     = new_gpa_region(setup.did);
        gpa_page = {base[27:18], gva[29:12]};
      end
      else if (guest_level == 2) begin
        base     = new_gpa(setup, 512);
        gpa_page = {base[27:9], gva[20:12]};
      end
      else begin
        base     = new_gpa(setup, (host_level == 2) ? 512 : 1);
        gpa_page = base;
      end
      guest_map(setup, gva, base, guest_level, guest_flags);
    end
    if (setup.host_enable) begin
      host_base = random_host_page();
      if (host_level == 2) begin
        host_base[8:0] = 9'h0;
        host_map(setup.did, {gpa_page[27:9], 9'h0}, host_base, 2, host_flags);
      end
      else
        host_map(setup.did, gpa_page, host_base, 1, host_flags);
    end
  endfunction

  // Rebind the guest table that serves gva at child_level to a fresh guest
  // physical region, so that its host path is its own
  function bit [27:0] isolate_guest_table(tb_context_setup setup, bit [47:0] gva, int child_level,
                                          bit own_line = 1'b0);
    bit [39:0] parent_address;
    bit [63:0] parent_entry;
    bit [27:0] table_page;
    bit [27:0] fresh_gpa;
    parent_address = guest_entry_address(setup, gva, child_level + 1);
    parent_entry   = image.read_word(parent_address);
    table_page     = table_hpa(setup, parent_entry[39:12]);
    fresh_gpa      = new_gpa_region(setup.did, own_line);
    host_map(setup.did, fresh_gpa, table_page, 1, 64'h2);
    table_location[{setup.did, fresh_gpa}] = table_page;
    parent_entry[39:12] = fresh_gpa;
    image.write_word(parent_address, parent_entry);
    return fresh_gpa;
  endfunction

  function void set_entry_bits(bit [39:0] address, bit [63:0] set_bits, bit [63:0] clear_bits);
    image.write_word(address, (image.read_word(address) | set_bits) & ~clear_bits);
  endfunction

  function bit [63:0] reserved_bit();
    return 64'h1 << (40 + random.below(12));
  endfunction

endclass
