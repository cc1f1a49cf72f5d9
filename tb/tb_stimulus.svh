// ----------------------------------------------------------------------------
// tb_stimulus.svh : address spaces, request pools and table changes
// ----------------------------------------------------------------------------
class tb_stimulus;

  // ----------------------------------------------------------------------------
  // Address spaces
  // ----------------------------------------------------------------------------
  tb_context_setup contexts[8];
  tb_context_setup absent_contexts[$];
  tb_page          normal_pages[$];
  tb_page          large_pages[$];
  tb_page          fault_pages[$];
  int              free_sets[$];
  bit              mapped [bit [39:0]];

  function tb_page new_page(tb_context_setup setup, bit [47:0] gva, string kind);
    tb_page page;
    page       = new();
    page.setup = setup;
    page.gva   = gva;
    page.kind  = kind;
    return page;
  endfunction

  function int take_set();
    if (free_sets.size() == 0)
      return int'(env.random.below(256));
    return free_sets.pop_front();
  endfunction

  function bit [63:0] random_guest_flags();
    bit [63:0] flags;
    flags = 64'h7;
    if (env.random.chance(15))
      flags[PTE_WRITABLE] = 1'b0;
    if (env.random.chance(10))
      flags[PTE_EXECUTE_DISABLE] = 1'b1;
    if (env.random.chance(10))
      flags[PTE_USER] = 1'b0;
    return flags;
  endfunction

  function bit [63:0] random_host_flags();
    bit [63:0] flags;
    flags = 64'h2;
    if (env.random.chance(10))
      flags[PTE_WRITABLE] = 1'b0;
    if (env.random.chance(5))
      flags[PTE_EXECUTE_DISABLE] = 1'b1;
    return flags;
  endfunction

  function bit [47:0] normal_gva(tb_context_setup setup, int set);
    bit [47:0] gva;
    gva = {9'(env.random.below(4)), 9'(env.random.below(4)), 9'(env.random.below(8)),
           1'(env.random.below(2)), 8'(set), 12'(env.random.next())};
    if (!setup.guest_enable)
      gva[47:40] = 8'h0;
    return gva;
  endfunction

  // A page in a region of its own, so that no other page shares its tables
  function bit [47:0] region_gva(tb_context_setup setup, bit own_line = 1'b0);
    bit [47:0] gva;
    gva = env.tables.new_root_region(setup, own_line);
    if (setup.guest_enable)
      gva[38:0] = 39'(env.random.next());
    else
      gva[29:0] = 30'(env.random.next());
    return gva;
  endfunction

  function bit is_mapped(tb_context_setup setup, bit [47:0] gva);
    return mapped.exists({4'(setup.index), gva[47:12]});
  endfunction

  function tb_page add_page(tb_context_setup setup, bit [47:0] gva, string kind);
    if (is_mapped(setup, gva))
      fail($sformatf("bench tables: page %012h of context %0d mapped twice", gva, setup.index));
    mapped[{4'(setup.index), gva[47:12]}] = 1'b1;
    env.tables.map_page(setup, gva, random_guest_flags(), random_host_flags(), 1, 1);
    return new_page(setup, gva, kind);
  endfunction

  // A page never mapped before, in a set of its own while sets last
  function tb_page cold_page(tb_context_setup setup, bit own_region);
    bit [47:0] gva;
    int        set;
    set = take_set();
    do begin
      if (own_region)
        gva = region_gva(setup);
      else
        gva = normal_gva(setup, set);
      gva[19:12] = 8'(set);
    end while (is_mapped(setup, gva));
    return add_page(setup, gva, "cold");
  endfunction

  function void add_large_pages(tb_context_setup setup, int guest_level, int host_level, int count);
    bit [47:0]     gva;
    bit [47:0]     other;
    bit [63:0]     entry;
    bit [27:0]     gpa;
    tb_page_tables tables;
    tables     = env.tables;
    gva        = region_gva(setup);
    gva[20:12] = {1'b0, 8'(take_set())};
    tables.map_page(setup, gva, 64'h7, 64'h2, guest_level, host_level);
    large_pages.push_back(new_page(setup, gva, "large"));
    entry = env.image.read_word(tables.guest_entry_address(setup, gva, guest_level));
    for (int index = 1; index < count; index++) begin
      other        = gva;
      other[19:12] = 8'(take_set());
      if (guest_level == 3)
        gpa = {entry[39:30], other[29:12]};
      else if (guest_level == 2)
        gpa = {entry[39:21], other[20:12]};
      else begin
        gpa = {entry[39:21], 9'(index)};
        tables.guest_map(setup, other, gpa, 1, 64'h7);
      end
      if (setup.host_enable && host_level == 1)
        tables.host_map(setup.did, gpa, tables.random_host_page(), 1, 64'h2);
      large_pages.push_back(new_page(setup, other, "large"));
    end
  endfunction

  // Pages of other address spaces in the sets of ordinary pages, so that
  // hits and fills reach every way
  function void add_shared_sets(int sets, int extra);
    tb_page          owner;
    tb_context_setup setup;
    bit [47:0]       gva;
    int              owners;
    owners = normal_pages.size();
    for (int index = 0; index < sets; index++) begin
      owner = normal_pages[(index * 7) % owners];
      for (int count = 0; count < extra; count++) begin
        setup = contexts[env.random.below(6)];
        do
          gva = normal_gva(setup, int'(owner.gva[19:12]));
        while (is_mapped(setup, gva));
        normal_pages.push_back(add_page(setup, gva, "shared set"));
      end
    end
  endfunction

  function void corrupt(bit [39:0] address, string kind, int level);
    if (kind == "absent")
      env.tables.set_entry_bits(address, 64'h0, 64'h1);
    else if (kind == "reserved")
      env.tables.set_entry_bits(address, env.tables.reserved_bit(), 64'h0);
    else if (kind == "page_size")
      env.tables.set_entry_bits(address, 64'h80, 64'h0);
    else if (kind == "misaligned")
      env.tables.set_entry_bits(address, 64'h1 << (13 + env.random.below(level == 3 ? 17 : 8)), 64'h0);
    else
      env.image.set_beat_errors(address, env.random.chance(50) ? 2'b11 : (2'b01 << address[5]));
  endfunction

  // An error on the beat of a line that does not hold the entry is ignored
  function void add_other_beat_errors(tb_context_setup setup);
    bit [47:0] gva;
    bit [39:0] address;
    bit [63:0] entry;
    bit [27:0] gpa;
    gva        = region_gva(setup);
    gva[19:12] = 8'(take_set());
    if (setup.guest_enable && setup.host_enable) begin
      gpa = env.tables.new_gpa_region(setup.did) | 28'(env.random.below(1 << 18));
      env.tables.guest_map(setup, gva, gpa, 1, 64'h7);
      env.tables.host_map(setup.did, gpa, env.tables.random_host_page(), 1, 64'h2);
    end
    else
      env.tables.map_page(setup, gva, 64'h7, 64'h2, 1, 1);
    if (setup.guest_enable) begin
      address = env.tables.guest_entry_address(setup, gva, 1);
      env.image.set_beat_errors(address, 2'b10 >> address[5]);
      address = env.tables.guest_entry_address(setup, gva, 2);
      env.image.set_beat_errors(address, 2'b10 >> address[5]);
    end
    if (setup.host_enable) begin
      gpa = gva[39:12];
      if (setup.guest_enable) begin
        entry = env.image.read_word(env.tables.guest_entry_address(setup, gva, 1));
        gpa   = entry[39:12];
      end
      address = env.tables.host_entry_address(setup.did, gpa, 1);
      env.image.set_beat_errors(address, 2'b10 >> address[5]);
    end
    large_pages.push_back(new_page(setup, gva, "other beat error"));
  endfunction

  // A page of the same 2 MB region as gva whose guest leaf names gpa_page
  function tb_page alias_page(tb_context_setup setup, bit [47:0] gva, bit [27:0] gpa_page);
    if (is_mapped(setup, gva))
      fail($sformatf("bench tables: page %012h of context %0d mapped twice", gva, setup.index));
    mapped[{4'(setup.index), gva[47:12]}] = 1'b1;
    env.tables.guest_map(setup, gva, gpa_page, 1, 64'h7);
    return new_page(setup, gva, "alias");
  endfunction

  // A page of another 2 MB region whose level 2 guest entry repeats that of
  // model, so that its walk reads the tables of model's page
  function tb_page twin_region_page(tb_context_setup setup, bit [47:0] model, bit [8:0] region);
    bit [47:0] gva;
    gva        = model;
    gva[29:21] = region;
    mapped[{4'(setup.index), gva[47:12]}] = 1'b1;
    env.image.write_word(env.tables.guest_entry_address(setup, gva, 2),
                         env.image.read_word(env.tables.guest_entry_address(setup, model, 2)));
    return new_page(setup, gva, "twin region");
  endfunction

  // One walk fault, in a region of its own
  function void add_fault(tb_context_setup setup, string stage_name, string kind, int level,
                                    int host_level, bit [3:0] status, bit stage, int fault_level);
    tb_page_tables tables;
    bit [47:0]     gva;
    bit [27:0]     gpa;
    tb_page        page;
    tables = env.tables;
    gva    = region_gva(setup, kind == "bus" && level == 4);

    if (stage_name == "guest") begin
      tables.map_page(setup, gva, 64'h7, 64'h2, (kind == "misaligned") ? level : 1, 1);
      corrupt(tables.guest_entry_address(setup, gva, level), kind, level);
    end
    else if (stage_name == "host") begin
      if (setup.guest_enable) begin
        gpa = tables.new_gpa_region(setup.did, kind == "bus" && level == 3) | 28'(env.random.below(1 << 18));
        if (level == 4)
          gpa[27] = 1'b1;
        tables.guest_map(setup, gva, gpa, 1, 64'h7);
      end
      else
        gpa = gva[39:12];
      if (!(kind == "absent" && level == 4)) begin
        tables.host_map(setup.did, gpa, tables.random_host_page(), (kind == "misaligned") ? 2 : 1, 64'h2);
        corrupt(tables.host_entry_address(setup.did, gpa, level), kind, level);
      end
    end
    else if (stage_name == "table") begin
      tables.map_page(setup, gva, 64'h7, 64'h2, 1, 1);
      gpa = tables.isolate_guest_table(setup, gva, level, kind == "bus" && host_level == 3);
      corrupt(tables.host_entry_address(setup.did, gpa, host_level), kind, host_level);
    end
    else
      gva[47:40] = 8'h1 << env.random.below(8);

    page         = new_page(setup, gva, {stage_name, " ", kind});
    page.checked = 1'b1;
    page.status  = status;
    page.stage   = stage;
    page.level   = 2'(fault_level - 1);
    fault_pages.push_back(page);
  endfunction

  function void build_address_spaces();
    tb_page_tables   tables;
    tb_context_setup absent;
    int              sets[$];
    tables = env.tables;

    // Contexts
    contexts[0] = tables.add_context(0, 1'b1, 1'b1, 1'b1, 16'h0011, 20'h00100);
    contexts[1] = tables.add_context(1, 1'b1, 1'b1, 1'b1, 16'h0011, 20'h00200);
    contexts[2] = tables.add_context(2, 1'b1, 1'b1, 1'b1, 16'h0022, 20'h00100);
    contexts[3] = tables.add_context(3, 1'b1, 1'b0, 1'b1, 16'h0033, 20'h00300);
    contexts[4] = tables.add_context(4, 1'b1, 1'b1, 1'b0, 16'h0044, 20'h00400);
    contexts[5] = tables.add_context(5, 1'b1, 1'b0, 1'b0, 16'h0055, 20'h00500);
    contexts[6] = tables.add_context(6, 1'b1, 1'b1, 1'b1, 16'h0011, 20'h00100);
    contexts[7] = tables.add_context(7, 1'b0, 1'b1, 1'b1, 16'h0066, 20'h00600);

    // Requests that match no valid context
    absent       = new();
    absent.did   = 16'h0077;
    absent.pasid = 20'h00777;
    absent_contexts.push_back(absent);
    absent       = new();
    absent.did   = 16'h0011;
    absent.pasid = 20'h00300;
    absent_contexts.push_back(absent);
    absent_contexts.push_back(contexts[7]);

    // Sets in random order
    for (int set = 0; set < 256; set++)
      sets.push_back(set);
    for (int index = 255; index > 0; index--) begin
      int other;
      int value;
      other        = int'(env.random.below(index + 1));
      value        = sets[index];
      sets[index]  = sets[other];
      sets[other]  = value;
    end
    free_sets = sets;

    // Ordinary pages, each in a set of its own
    for (int context_index = 0; context_index < 6; context_index++)
      for (int count = 0; count < 24; count++)
        normal_pages.push_back(add_page(contexts[context_index],
                                        normal_gva(contexts[context_index], take_set()), "normal"));

    // Large pages
    add_large_pages(contexts[0], 3, 1, 3);
    add_large_pages(contexts[0], 2, 1, 3);
    add_large_pages(contexts[0], 1, 2, 3);
    add_large_pages(contexts[2], 2, 2, 2);
    add_large_pages(contexts[2], 3, 1, 2);
    add_large_pages(contexts[4], 2, 1, 2);
    for (int index = 0; index < 5; index++)
      add_other_beat_errors(contexts[index]);

    // Walk faults of every kind
    add_fault(contexts[0], "guest", "absent",     4, 0, STATUS_GUEST_ABSENT, 1'b0, 4);
    add_fault(contexts[0], "guest", "absent",     3, 0, STATUS_GUEST_ABSENT, 1'b0, 3);
    add_fault(contexts[0], "guest", "absent",     2, 0, STATUS_GUEST_ABSENT, 1'b0, 2);
    add_fault(contexts[0], "guest", "absent",     1, 0, STATUS_GUEST_ABSENT, 1'b0, 1);
    add_fault(contexts[0], "guest", "reserved",   4, 0, STATUS_GUEST_FORMAT, 1'b0, 4);
    add_fault(contexts[0], "guest", "reserved",   3, 0, STATUS_GUEST_FORMAT, 1'b0, 3);
    add_fault(contexts[0], "guest", "reserved",   2, 0, STATUS_GUEST_FORMAT, 1'b0, 2);
    add_fault(contexts[0], "guest", "reserved",   1, 0, STATUS_GUEST_FORMAT, 1'b0, 1);
    add_fault(contexts[0], "guest", "page_size",  4, 0, STATUS_GUEST_FORMAT, 1'b0, 4);
    add_fault(contexts[0], "guest", "misaligned", 3, 0, STATUS_GUEST_FORMAT, 1'b0, 3);
    add_fault(contexts[0], "guest", "misaligned", 2, 0, STATUS_GUEST_FORMAT, 1'b0, 2);
    add_fault(contexts[0], "guest", "bus",        4, 0, STATUS_BUS_ERROR,    1'b0, 4);
    add_fault(contexts[0], "guest", "bus",        3, 0, STATUS_BUS_ERROR,    1'b0, 3);
    add_fault(contexts[0], "guest", "bus",        1, 0, STATUS_BUS_ERROR,    1'b0, 1);
    add_fault(contexts[0], "host",  "absent",     4, 0, STATUS_HOST_ABSENT,  1'b1, 4);
    add_fault(contexts[0], "host",  "absent",     3, 0, STATUS_HOST_ABSENT,  1'b1, 3);
    add_fault(contexts[0], "host",  "absent",     2, 0, STATUS_HOST_ABSENT,  1'b1, 2);
    add_fault(contexts[0], "host",  "absent",     1, 0, STATUS_HOST_ABSENT,  1'b1, 1);
    add_fault(contexts[0], "host",  "reserved",   3, 0, STATUS_HOST_FORMAT,  1'b1, 3);
    add_fault(contexts[0], "host",  "reserved",   2, 0, STATUS_HOST_FORMAT,  1'b1, 2);
    add_fault(contexts[0], "host",  "reserved",   1, 0, STATUS_HOST_FORMAT,  1'b1, 1);
    add_fault(contexts[0], "host",  "misaligned", 2, 0, STATUS_HOST_FORMAT,  1'b1, 2);
    add_fault(contexts[0], "host",  "bus",        3, 0, STATUS_BUS_ERROR,    1'b1, 3);
    add_fault(contexts[0], "host",  "bus",        2, 0, STATUS_BUS_ERROR,    1'b1, 2);
    add_fault(contexts[0], "host",  "bus",        1, 0, STATUS_BUS_ERROR,    1'b1, 1);
    add_fault(contexts[0], "table", "absent",     3, 1, STATUS_HOST_ABSENT,  1'b1, 1);
    add_fault(contexts[0], "table", "absent",     2, 3, STATUS_HOST_ABSENT,  1'b1, 3);
    add_fault(contexts[0], "table", "reserved",   1, 2, STATUS_HOST_FORMAT,  1'b1, 2);
    add_fault(contexts[0], "table", "bus",        2, 1, STATUS_BUS_ERROR,    1'b1, 1);
    add_fault(contexts[0], "table", "bus",        1, 3, STATUS_BUS_ERROR,    1'b1, 3);
    add_fault(contexts[1], "guest", "absent",     1, 0, STATUS_GUEST_ABSENT, 1'b0, 1);
    add_fault(contexts[1], "table", "absent",     1, 2, STATUS_HOST_ABSENT,  1'b1, 2);
    add_fault(contexts[2], "guest", "absent",     2, 0, STATUS_GUEST_ABSENT, 1'b0, 2);
    add_fault(contexts[2], "guest", "bus",        2, 0, STATUS_BUS_ERROR,    1'b0, 2);
    add_fault(contexts[2], "host",  "reserved",   4, 0, STATUS_HOST_FORMAT,  1'b1, 4);
    add_fault(contexts[2], "table", "absent",     1, 2, STATUS_HOST_ABSENT,  1'b1, 2);
    add_fault(contexts[3], "high",  "",           4, 0, STATUS_GUEST_FORMAT, 1'b0, 4);
    add_fault(contexts[3], "host",  "absent",     2, 0, STATUS_HOST_ABSENT,  1'b1, 2);
    add_fault(contexts[3], "host",  "bus",        1, 0, STATUS_BUS_ERROR,    1'b1, 1);
    add_fault(contexts[3], "host",  "reserved",   1, 0, STATUS_HOST_FORMAT,  1'b1, 1);
    add_fault(contexts[4], "guest", "absent",     1, 0, STATUS_GUEST_ABSENT, 1'b0, 1);
    add_fault(contexts[4], "guest", "reserved",   2, 0, STATUS_GUEST_FORMAT, 1'b0, 2);
    add_fault(contexts[4], "guest", "bus",        1, 0, STATUS_BUS_ERROR,    1'b0, 1);
    add_fault(contexts[4], "guest", "misaligned", 2, 0, STATUS_GUEST_FORMAT, 1'b0, 2);
    add_fault(contexts[5], "high",  "",           4, 0, STATUS_GUEST_FORMAT, 1'b0, 4);

    check_address_spaces();
  endfunction

  // The tables must give the faults they were built for
  function void check_address_spaces();
    tb_reference reference;
    request_t    request;
    result_t     result;
    reference = new();
    foreach (env.tables.contexts[index])
      for (int word = 0; word < 4; word++)
        reference.write_register(REG_CONTEXT_BASE + 16'(16 * env.tables.contexts[index].index + 4 * word),
                                 env.tables.context_word(env.tables.contexts[index], word));
    foreach (fault_pages[index]) begin
      request = request_for(fault_pages[index].setup, fault_pages[index].gva);
      result  = reference.translate(env.image, request);
      if (result.status != fault_pages[index].status || result.stage != fault_pages[index].stage ||
          result.level != fault_pages[index].level)
        fail($sformatf("bench tables: %s page %012h of did %04h gives %s, built for status %0d stage %0d level %0d",
                       fault_pages[index].kind, fault_pages[index].gva, fault_pages[index].setup.did,
                       describe_result(result), fault_pages[index].status, fault_pages[index].stage,
                       fault_pages[index].level));
    end
    foreach (normal_pages[index]) begin
      result = reference.translate(env.image, request_for(normal_pages[index].setup, normal_pages[index].gva));
      if (result.status != STATUS_OK)
        fail($sformatf("bench tables: page %012h of did %04h gives %s", normal_pages[index].gva,
                       normal_pages[index].setup.did, describe_result(result)));
    end
    foreach (large_pages[index]) begin
      result = reference.translate(env.image, request_for(large_pages[index].setup, large_pages[index].gva));
      if (result.status != STATUS_OK)
        fail($sformatf("bench tables: large page %012h of did %04h gives %s", large_pages[index].gva,
                       large_pages[index].setup.did, describe_result(result)));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------------
  function request_t request_for(tb_context_setup setup, bit [47:0] gva);
    request_t request;
    request            = '{default: 0};
    request.did        = setup.did;
    request.pasid      = setup.pasid;
    request.gva        = gva;
    request.read       = 1'b1;
    request.privileged = 1'b1;
    return request;
  endfunction

  function request_t random_access(request_t request);
    request.read       = env.random.chance(90);
    request.write      = env.random.chance(30);
    request.execute    = env.random.chance(15);
    request.privileged = env.random.chance(60);
    request.gva[11:0]  = 12'(env.random.next());
    return request;
  endfunction

  function void send(request_t request);
    env.request_queue.push_back(request);
  endfunction

  function void send_page(tb_page page, bit random_type);
    request_t request;
    request = request_for(page.setup, page.gva);
    if (random_type)
      request = random_access(request);
    send(request);
  endfunction

  function tb_page pick(tb_page pool[$]);
    return pool[env.random.below(pool.size())];
  endfunction

  // Mixed requests over every address space
  function void send_mixed(int count, int fault_pct, int absent_pct, int unmapped_pct);
    tb_context_setup setup;
    bit [47:0]       gva;
    for (int index = 0; index < count; index++) begin
      if (env.random.chance(fault_pct))
        send_page(pick(fault_pages), 1'b1);
      else if (env.random.chance(absent_pct)) begin
        setup = absent_contexts[env.random.below(absent_contexts.size())];
        send(random_access(request_for(setup, 48'(env.random.next()))));
      end
      else if (env.random.chance(unmapped_pct)) begin
        setup = contexts[env.random.below(6)];
        gva   = normal_gva(setup, int'(env.random.below(256)));
        send(random_access(request_for(setup, gva)));
      end
      else if (env.random.chance(10))
        send_page(pick(large_pages), 1'b1);
      else
        send_page(pick(normal_pages), 1'b1);
    end
  endfunction

  // Fill every ordinary and large page
  function void send_all_pages();
    foreach (normal_pages[index])
      send_page(normal_pages[index], 1'b0);
    foreach (large_pages[index])
      send_page(large_pages[index], 1'b0);
  endfunction

  function void send_hits(int count, bit [15:0] did_filter, bit use_filter);
    tb_page page;
    for (int index = 0; index < count; index++) begin
      page = pick(normal_pages);
      if (use_filter && page.setup.did != did_filter) begin
        index--;
        continue;
      end
      send_page(page, 1'b1);
    end
  endfunction

  function void send_invalidation(bit [1:0] scope, tb_context_setup setup, bit [47:0] gva);
    invalidation_t command;
    command.scope        = scope;
    command.tag          = env.invalidation_tag;
    command.did          = setup.did;
    command.pasid        = setup.pasid;
    command.page         = gva[47:12];
    env.invalidation_tag = env.invalidation_tag + 8'd1;
    env.invalidation_queue.push_back(command);
  endfunction

  // ----------------------------------------------------------------------------
  // Changes of the tables while pages may be cached
  // ----------------------------------------------------------------------------
  function void retarget_leaf(tb_page page);
    tb_context_setup setup;
    bit [39:0]       address;
    bit [63:0]       entry;
    bit [27:0]       gpa;
    setup = page.setup;
    if (setup.guest_enable) begin
      env.scoreboard.begin_change(setup.did, setup.pasid, 1'b1, page.gva[47:12], 1'b1, env.cycle);
      address     = env.tables.guest_entry_address(setup, page.gva, 1);
      entry       = env.image.read_word(address);
      gpa         = env.tables.new_gpa(setup, 1);
      if (setup.host_enable)
        env.tables.host_map(setup.did, gpa, env.tables.random_host_page(), 1, 64'h2);
      entry[39:12] = gpa;
      env.image.write_word(address, entry);
    end
    else if (setup.host_enable) begin
      env.scoreboard.begin_change(setup.did, setup.pasid, 1'b0, page.gva[47:12], 1'b1, env.cycle);
      address      = env.tables.host_entry_address(setup.did, page.gva[39:12], 1);
      entry        = env.image.read_word(address);
      entry[39:12] = env.tables.random_host_page();
      env.image.write_word(address, entry);
    end
  endfunction

  // Point the level 2 guest entry of gva to a new last-level table
  function void retarget_table(tb_context_setup setup, bit [47:0] gva);
    bit [39:0] address;
    bit [63:0] parent;
    bit [63:0] entry;
    bit [27:0] old_table;
    bit [27:0] new_gpa;
    bit [27:0] new_table;
    bit [27:0] gpa;
    env.scoreboard.begin_change(setup.did, setup.pasid, 1'b1, 36'h0, 1'b0, env.cycle);
    address   = env.tables.guest_entry_address(setup, gva, 2);
    parent    = env.image.read_word(address);
    old_table = env.tables.table_hpa(setup, parent[39:12]);
    new_gpa   = env.tables.new_gpa(setup, 1);
    new_table = env.tables.place_table(setup, new_gpa);
    env.tables.table_location[{setup.did, new_gpa}] = new_table;
    for (int index = 0; index < 512; index++) begin
      entry = env.image.read_word(tb_reference::entry_address(old_table, 9'(index)));
      if (entry[PTE_PRESENT]) begin
        gpa = env.tables.new_gpa(setup, 1);
        if (setup.host_enable)
          env.tables.host_map(setup.did, gpa, env.tables.random_host_page(), 1, 64'h2);
        entry[39:12] = gpa;
        env.image.write_word(tb_reference::entry_address(new_table, 9'(index)), entry);
      end
    end
    parent[39:12] = new_gpa;
    env.image.write_word(address, parent);
  endfunction

  // Move the host page behind one guest physical page
  function void retarget_host(tb_context_setup setup, bit [27:0] gpa);
    bit [39:0] address;
    bit [63:0] entry;
    env.scoreboard.begin_change(setup.did, 20'h0, 1'b0, 36'h0, 1'b0, env.cycle);
    address      = env.tables.host_entry_address(setup.did, gpa, 1);
    entry        = env.image.read_word(address);
    entry[39:12] = env.tables.random_host_page();
    env.image.write_word(address, entry);
  endfunction

endclass
