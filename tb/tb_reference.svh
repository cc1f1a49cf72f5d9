// ----------------------------------------------------------------------------
// tb_reference.svh : reference translation of one request at the ports
// ----------------------------------------------------------------------------
class tb_reference;

  bit [31:0] context_words [16][4];

  function new();
    reset_contexts();
  endfunction

  function void reset_contexts();
    for (int index = 0; index < 16; index++)
      for (int word = 0; word < 4; word++)
        context_words[index][word] = 32'h0;
  endfunction

  function void write_register(bit [15:0] address, bit [31:0] data);
    int index;
    if (address >= REG_CONTEXT_BASE && address < REG_CONTEXT_BASE + 16'h100 && address[1:0] == 2'b00) begin
      index                                      = int'((address - REG_CONTEXT_BASE) >> 4);
      context_words[index][int'(address[3:2])]   = data;
    end
  endfunction

  static function bit [31:0] context_mask(int word);
    case (word)
      0:       return 32'hE000_FFFF;
      1:       return 32'h000F_FFFF;
      default: return 32'h0FFF_FFFF;
    endcase
  endfunction

  static function bit [31:0] context_id_word(bit valid, bit guest_enable, bit host_enable, bit [15:0] did);
    return {valid, guest_enable, host_enable, 13'h0, did};
  endfunction

  function int match_context(bit [15:0] did, bit [19:0] pasid);
    for (int index = 0; index < 16; index++)
      if (context_words[index][0][31] && context_words[index][0][15:0] == did &&
          context_words[index][1][19:0] == pasid)
        return index;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Table indices
  // --------------------------------------------------------------------------
  static function bit [8:0] guest_index(bit [47:0] gva, int level);
    case (level)
      4:       return gva[47:39];
      3:       return gva[38:30];
      2:       return gva[29:21];
      default: return gva[20:12];
    endcase
  endfunction

  static function bit [8:0] host_index(bit [27:0] gpa_page, int level);
    case (level)
      4:       return {8'h0, gpa_page[27]};
      3:       return gpa_page[26:18];
      2:       return gpa_page[17:9];
      default: return gpa_page[8:0];
    endcase
  endfunction

  static function bit [39:0] entry_address(bit [27:0] table_page, bit [8:0] index);
    return {table_page, 12'h0} + {28'h0, index, 3'b000};
  endfunction

  // Leaf page of a 4 KB, 2 MB or 1 GB entry, with its alignment check.
  // Bit 12 of a large leaf is PAT, so alignment is checked from bit 13.
  static function bit leaf_page(bit [63:0] entry, int level, bit [27:0] inner, output bit [27:0] page);
    page = entry[39:12];
    if (level == 3) begin
      page = {entry[39:30], inner[17:0]};
      return entry[29:13] == 17'h0;
    end
    if (level == 2) begin
      page = {entry[39:21], inner[8:0]};
      return entry[20:13] == 8'h0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Host walk of one guest physical page
  // --------------------------------------------------------------------------
  function host_walk_t host_walk(tb_memory_image image, bit enable, bit [27:0] root, bit [27:0] gpa_page);
    host_walk_t walk;
    bit [27:0]  table_page;
    bit [39:0]  address;
    bit [63:0]  entry;
    walk         = '{default: 0};
    walk.write   = 1'b1;
    walk.execute = 1'b1;
    if (!enable) begin
      walk.page = gpa_page;
      return walk;
    end
    table_page = root;
    for (int level = 4; level >= 1; level--) begin
      address    = entry_address(table_page, host_index(gpa_page, level));
      walk.level = 2'(level - 1);
      if (image.entry_error(address)) begin
        walk.fault  = 1'b1;
        walk.status = STATUS_BUS_ERROR;
        return walk;
      end
      entry = image.read_word(address);
      if (!entry[PTE_PRESENT]) begin
        walk.fault  = 1'b1;
        walk.status = STATUS_HOST_ABSENT;
        return walk;
      end
      if (entry[51:40] != 12'h0 || (level == 4 && entry[PTE_PAGE_SIZE])) begin
        walk.fault  = 1'b1;
        walk.status = STATUS_HOST_FORMAT;
        return walk;
      end
      walk.write   = walk.write & entry[PTE_WRITABLE];
      walk.execute = walk.execute & !entry[PTE_EXECUTE_DISABLE];
      if (level == 1 || entry[PTE_PAGE_SIZE]) begin
        if (!leaf_page(entry, level, gpa_page, walk.page)) begin
          walk.fault  = 1'b1;
          walk.status = STATUS_HOST_FORMAT;
          walk.page   = 28'h0;
        end
        return walk;
      end
      table_page = entry[39:12];
    end
    return walk;
  endfunction

  // --------------------------------------------------------------------------
  // Nested translation of one request
  // --------------------------------------------------------------------------
  function result_t translate(tb_memory_image image, request_t request);
    result_t    result;
    host_walk_t host;
    int         index;
    bit         guest_enable;
    bit         host_enable;
    bit [27:0]  guest_root;
    bit [27:0]  host_root;
    bit [27:0]  table_gpa;
    bit [27:0]  gpa_page;
    bit [39:0]  address;
    bit [63:0]  entry;
    bit         guest_write;
    bit         guest_execute;
    bit         guest_user;
    bit         leaf_found;

    result = '{default: 0};
    index  = match_context(request.did, request.pasid);
    if (index < 0) begin
      result.status = STATUS_NO_CONTEXT;
      result.stage  = 1'b0;
      result.level  = 2'd3;
      return result;
    end
    guest_enable  = context_words[index][0][30];
    host_enable   = context_words[index][0][29];
    guest_root    = context_words[index][2][27:0];
    host_root     = context_words[index][3][27:0];
    guest_write   = 1'b1;
    guest_execute = 1'b1;
    guest_user    = 1'b1;

    // Guest stage
    if (!guest_enable) begin
      if (request.gva[47:40] != 8'h0) begin
        result.status = STATUS_GUEST_FORMAT;
        result.stage  = 1'b0;
        result.level  = 2'd3;
        return result;
      end
      gpa_page = request.gva[39:12];
    end
    else begin
      table_gpa  = guest_root;
      leaf_found = 1'b0;
      gpa_page   = 28'h0;
      for (int level = 4; level >= 1 && !leaf_found; level--) begin
        host = host_walk(image, host_enable, host_root, table_gpa);
        if (host.fault) begin
          result.status = host.status;
          result.stage  = 1'b1;
          result.level  = host.level;
          return result;
        end
        address      = entry_address(host.page, guest_index(request.gva, level));
        result.stage = 1'b0;
        result.level = 2'(level - 1);
        if (image.entry_error(address)) begin
          result.status = STATUS_BUS_ERROR;
          return result;
        end
        entry = image.read_word(address);
        if (!entry[PTE_PRESENT]) begin
          result.status = STATUS_GUEST_ABSENT;
          return result;
        end
        if (entry[51:40] != 12'h0 || (level == 4 && entry[PTE_PAGE_SIZE])) begin
          result.status = STATUS_GUEST_FORMAT;
          return result;
        end
        guest_write   = guest_write & entry[PTE_WRITABLE];
        guest_execute = guest_execute & !entry[PTE_EXECUTE_DISABLE];
        guest_user    = guest_user & entry[PTE_USER];
        if (level == 1 || entry[PTE_PAGE_SIZE]) begin
          leaf_found = 1'b1;
          if (!leaf_page(entry, level, request.gva[39:12], gpa_page)) begin
            result.status = STATUS_GUEST_FORMAT;
            return result;
          end
        end
        else
          table_gpa = entry[39:12];
      end
    end

    // Final host translation
    host = host_walk(image, host_enable, host_root, gpa_page);
    if (host.fault) begin
      result.status = host.status;
      result.stage  = 1'b1;
      result.level  = host.level;
      return result;
    end
    result.stage   = 1'b0;
    result.level   = 2'd0;
    result.page    = host.page;
    result.read    = 1'b1;
    result.write   = guest_write & host.write;
    result.execute = guest_execute & host.execute;
    result.user    = guest_user;

    // Permission check
    if ((request.write && !result.write) || (request.execute && !result.execute) ||
        (!request.privileged && !result.user))
      result.status = STATUS_PERMISSION;
    return result;
  endfunction

endclass
