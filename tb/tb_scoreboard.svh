// ----------------------------------------------------------------------------
// tb_scoreboard.svh : response, event and invalidation order checks
// ----------------------------------------------------------------------------
typedef result_t result_list_t[$];

// An earlier view of memory that responses may still show until a drained
// invalidation covering it has completed
class tb_change;
  tb_memory_image image;
  bit [15:0]      did;
  bit [19:0]      pasid;
  bit             match_pasid;
  bit [35:0]      page;
  bit             match_page;
  longint         cycle;
  bit             retired;

  function bit covers(request_t request);
    return request.did == did && (!match_pasid || request.pasid == pasid) &&
           (!match_page || request.gva[47:12] == page);
  endfunction
endclass

class tb_outstanding;
  request_t request;
  longint   accept_cycle;
  longint   response_cycle;
  bit       certain_hit;
  bit       ready_held;
  bit       late;
  bit       responded;
  bit [3:0] response_status;
  bit       event_seen;
  bit [3:0] event_status;
endclass

class tb_invalidation;
  invalidation_t command;
  longint        accept_cycle;
  bit            drained;
  bit            offered;
  bit [11:0]     pending_tags[$];

  function bit covers(bit [15:0] did, bit [19:0] pasid, bit [35:0] page);
    case (command.scope)
      SCOPE_PASID:   return did == command.did && pasid == command.pasid;
      SCOPE_ADDRESS: return did == command.did && pasid == command.pasid && page == command.page;
      default:       return did == command.did;
    endcase
  endfunction

  function bit covers_change(tb_change change);
    if (change.did != command.did)
      return 1'b0;
    case (command.scope)
      SCOPE_PASID:   return change.match_pasid && change.pasid == command.pasid;
      SCOPE_ADDRESS: return change.match_pasid && change.pasid == command.pasid &&
                            change.match_page && change.page == command.page;
      default:       return 1'b1;
    endcase
  endfunction
endclass

class tb_scoreboard;

  tb_reference    model;
  tb_memory_image image;
  tb_change       changes[$];
  tb_outstanding  outstanding [bit [11:0]];
  bit             tag_busy [4096];
  bit [11:0]      next_tag;
  tb_invalidation invalidations[$];
  bit             resident [bit [71:0]];
  bit [63:0]      set_members [256][$];
  bit [11:0]      hit_watch[$];
  bit [3:0]       event_kinds[$];

  // Statistics
  int             status_count [16];
  int             fault_seen [8][2][4];
  int             accepted;
  int             responses;
  int             fault_events;
  int             completions;
  int             strict_completions;
  int             certain_hits;
  int             timed_hits;
  int             hit_latency_max;
  int             old_results;

  function new(tb_reference model, tb_memory_image image);
    this.model = model;
    this.image = image;
  endfunction

  static function bit [71:0] page_key(request_t request);
    return {request.did, request.pasid, request.gva[47:12]};
  endfunction

  static function bit [63:0] set_key(request_t request);
    return {request.did, request.pasid, request.gva[47:20]};
  endfunction

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------
  function bit allocate_tag(output bit [11:0] tag);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      tag      = next_tag;
      next_tag = next_tag + 12'd1;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function void finish(bit [11:0] tag);
    outstanding.delete(tag);
    tag_busy[tag] = 1'b0;
  endfunction

  function int pending_count();
    return outstanding.size();
  endfunction

  function bit idle();
    return outstanding.size() == 0 && invalidations.size() == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Memory views
  // --------------------------------------------------------------------------
  function void begin_change(bit [15:0] did, bit [19:0] pasid, bit match_pasid, bit [35:0] page,
                             bit match_page, longint cycle);
    tb_change change;
    change             = new();
    change.image       = image.copy();
    change.did         = did;
    change.pasid       = pasid;
    change.match_pasid = match_pasid;
    change.page        = page;
    change.match_page  = match_page;
    change.cycle       = cycle;
    changes.push_back(change);
  endfunction

  function result_list_t expectations(request_t request);
    result_list_t list;
    list.push_back(model.translate(image, request));
    if (request.strict)
      return list;
    foreach (changes[index])
      if (!changes[index].retired && changes[index].covers(request))
        list.push_back(model.translate(changes[index].image, request));
    return list;
  endfunction

  static function bit result_matches(result_t expected, bit [63:0] data);
    if (data[47:44] != expected.status)
      return 1'b0;
    if (expected.status != STATUS_OK)
      return data[43:12] == 32'h0;
    return data[39:12] == expected.page && data[40] == expected.read && data[41] == expected.write &&
           data[42] == expected.execute && data[43] == expected.user;
  endfunction

  // --------------------------------------------------------------------------
  // Residency of pages, for the hit bound
  // --------------------------------------------------------------------------
  function bit covered_by_active(request_t request);
    foreach (invalidations[index])
      if (invalidations[index].covers(request.did, request.pasid, request.gva[47:12]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Every page that could have been filled into a set since the core reset.
  // With no more pages than ways, a fill always finds the way holding its
  // page or an empty one, so nothing in the set is ever replaced.
  function void note_member(request_t request);
    int set;
    set = int'(request.gva[19:12]);
    foreach (set_members[set][index])
      if (set_members[set][index] == set_key(request))
        return;
    set_members[set].push_back(set_key(request));
  endfunction

  function bit may_fill(request_t request);
    result_list_t list;
    list = expectations(request);
    foreach (list[index])
      if (list[index].status <= STATUS_PERMISSION)
        return 1'b1;
    return 1'b0;
  endfunction

  function bit crowded_set(request_t request);
    return set_members[request.gva[19:12]].size() > TLB_WAYS;
  endfunction

  // A page is a certain hit when it was filled, nothing covering it was
  // invalidated since, and its set never held more pages than ways
  function bit certain_hit(request_t request);
    if (!resident.exists(page_key(request)))
      return 1'b0;
    if (crowded_set(request))
      return 1'b0;
    return !covered_by_active(request);
  endfunction

  function void note_fill(request_t request);
    note_member(request);
    if (!covered_by_active(request))
      resident[page_key(request)] = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------
  function void accept(request_t request, longint cycle, bit response_ready);
    tb_outstanding entry;
    if (outstanding.exists(request.tag))
      fail($sformatf("tag %03h accepted twice", request.tag));
    entry              = new();
    entry.request      = request;
    entry.accept_cycle = cycle;
    entry.ready_held   = response_ready;
    entry.certain_hit  = certain_hit(request);
    if (may_fill(request))
      note_member(request);
    outstanding[request.tag] = entry;
    accepted++;
    if (entry.certain_hit) begin
      certain_hits++;
      if (response_ready)
        hit_watch.push_back(request.tag);
    end
  endfunction

  function void response(bit [63:0] data, longint cycle);
    bit [11:0]     tag;
    bit [3:0]      status;
    tb_outstanding entry;
    result_list_t  list;
    int            matched;
    longint        latency;

    tag    = data[11:0];
    status = data[47:44];
    responses++;
    if (!outstanding.exists(tag) || outstanding[tag].responded) begin
      fail($sformatf("response %016h for tag %03h, which has no outstanding request", data, tag));
      return;
    end
    entry = outstanding[tag];
    if (data[63:48] != 16'h0)
      fail($sformatf("response %016h has bits 63:48 set", data));

    // Content
    list    = expectations(entry.request);
    matched = -1;
    foreach (list[index])
      if (matched < 0 && result_matches(list[index], data))
        matched = index;
    if (matched < 0)
      fail($sformatf("response for %s accepted at edge %0d: seen status %0d page %07h urwx %b%b%b%b, expected %s",
                     describe_request(entry.request), entry.accept_cycle, status, data[39:12],
                     data[43], data[40], data[41], data[42], describe_result(list[0])));
    else if (matched > 0)
      old_results++;
    status_count[status]++;
    entry.responded       = 1'b1;
    entry.response_status = status;
    entry.response_cycle  = cycle;

    // Hit bound
    if (entry.certain_hit && entry.ready_held) begin
      latency = cycle - entry.accept_cycle;
      timed_hits++;
      if (latency > hit_latency_max)
        hit_latency_max = int'(latency);
      if (latency > HIT_LATENCY_BOUND && !entry.late)
        fail($sformatf("hit %s accepted at edge %0d sampled at edge %0d, over %0d cycles",
                       describe_request(entry.request), entry.accept_cycle, cycle, HIT_LATENCY_BOUND));
      else if (entry.late)
        $display("  late hit tag %03h sampled at edge %0d, %0d cycles after acceptance", tag, cycle, latency);
    end

    if (status <= STATUS_PERMISSION)
      note_fill(entry.request);

    // Walk faults also give an event
    if (status >= STATUS_GUEST_ABSENT) begin
      if (entry.event_seen) begin
        if (entry.event_status != status)
          fail($sformatf("response status %0d differs from event status %0d for %s",
                         status, entry.event_status, describe_request(entry.request)));
        finish(tag);
      end
    end
    else
      finish(tag);
  endfunction

  // Hits accepted with the response port ready must leave within the bound
  function void response_ready_edge(bit ready, longint cycle);
    bit [11:0] keep[$];
    bit [11:0] tag;
    foreach (hit_watch[index]) begin
      tag = hit_watch[index];
      if (!outstanding.exists(tag) || outstanding[tag].responded || !outstanding[tag].ready_held)
        continue;
      if (!ready) begin
        outstanding[tag].ready_held = 1'b0;
        continue;
      end
      if (cycle - outstanding[tag].accept_cycle >= HIT_LATENCY_BOUND) begin
        fail($sformatf("hit %s accepted at edge %0d not sampled by edge %0d",
                       describe_request(outstanding[tag].request), outstanding[tag].accept_cycle, cycle));
        outstanding[tag].late = 1'b1;
        continue;
      end
      keep.push_back(tag);
    end
    hit_watch = keep;
  endfunction

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  function void event_record(bit [127:0] data, longint cycle);
    if (data[127:115] != 13'h0)
      fail($sformatf("event %032h has bits 127:115 set", data));
    event_kinds.push_back(data[3:0]);
    case (data[3:0])
      EVENT_WALK_FAULT:   fault_event(data);
      EVENT_INVALIDATION: completion(data, cycle);
      default:            fail($sformatf("event %032h has kind %0d", data, data[3:0]));
    endcase
  endfunction

  function void fault_event(bit [127:0] data);
    bit [11:0]     tag;
    bit [3:0]      status;
    tb_outstanding entry;
    result_list_t  list;
    bit            matched;

    tag    = data[22:11];
    status = data[7:4];
    fault_events++;
    if (!outstanding.exists(tag) || outstanding[tag].event_seen) begin
      fail($sformatf("fault event %032h for tag %03h, which awaits no event", data, tag));
      return;
    end
    entry = outstanding[tag];
    if (data[70:23] != entry.request.gva || data[90:71] != entry.request.pasid || data[106:91] != entry.request.did)
      fail($sformatf("fault event %032h does not carry gva, pasid and did of %s", data, describe_request(entry.request)));
    if (status < STATUS_GUEST_ABSENT || status > STATUS_NO_CONTEXT)
      fail($sformatf("fault event %032h has status %0d", data, status));

    list    = expectations(entry.request);
    matched = 1'b0;
    foreach (list[index])
      if (list[index].status == status && list[index].stage == data[8] && list[index].level == data[10:9])
        matched = 1'b1;
    if (data[114:107] != 8'h0)
      fail($sformatf("fault event %032h has a command tag", data));
    if (!matched)
      fail($sformatf("fault event for %s: seen status %0d stage %0d level %0d, expected %s",
                     describe_request(entry.request), status, data[8], data[10:9], describe_result(list[0])));
    fault_seen[status[2:0]][data[8]][data[10:9]]++;

    if (entry.responded) begin
      if (entry.response_status != status)
        fail($sformatf("event status %0d differs from response status %0d for %s",
                       status, entry.response_status, describe_request(entry.request)));
      finish(tag);
    end
    else begin
      entry.event_seen   = 1'b1;
      entry.event_status = status;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Invalidations
  // --------------------------------------------------------------------------
  function void invalidation_accepted(invalidation_t command, longint cycle);
    tb_invalidation record;
    bit [71:0]      covered[$];
    record              = new();
    record.command      = command;
    record.accept_cycle = cycle;
    record.drained      = 1'b1;
    foreach (outstanding[tag])
      if (!outstanding[tag].responded) begin
        record.pending_tags.push_back(tag);
        if (!outstanding[tag].certain_hit)
          record.drained = 1'b0;
      end
    invalidations.push_back(record);
    foreach (resident[key])
      if (record.covers(key[71:56], key[55:36], key[35:0]))
        covered.push_back(key);
    foreach (covered[index])
      resident.delete(covered[index]);
  endfunction

  // The first edge at which a completion record is offered on the port
  function void completion_offered(bit [127:0] data, longint cycle);
    tb_invalidation record;
    bit [11:0]      tag;
    if (invalidations.size() == 0 || invalidations[0].offered)
      return;
    record         = invalidations[0];
    record.offered = 1'b1;
    if (!record.drained)
      return;

    // Responses that could carry a removed translation leave first
    strict_completions++;
    foreach (record.pending_tags[index]) begin
      tag = record.pending_tags[index];
      if (outstanding.exists(tag) && !outstanding[tag].responded &&
          outstanding[tag].accept_cycle < record.accept_cycle)
        fail($sformatf("completion of invalidation %02h offered at edge %0d before the response of %s accepted at edge %0d",
                       record.command.tag, cycle, describe_request(outstanding[tag].request),
                       outstanding[tag].accept_cycle));
    end
    foreach (changes[index])
      if (!changes[index].retired && changes[index].cycle < record.accept_cycle && record.covers_change(changes[index]))
        changes[index].retired = 1'b1;
  endfunction

  function void completion(bit [127:0] data, longint cycle);
    tb_invalidation record;
    if (invalidations.size() == 0) begin
      fail($sformatf("completion event %032h without an accepted command", data));
      return;
    end
    completion_offered(data, cycle);
    record = invalidations.pop_front();
    completions++;
    if (data[7:4] != 4'h0 || data[114:107] != record.command.tag || data[106:91] != record.command.did ||
        data[90:71] != record.command.pasid || data[70:8] != 63'h0)
      fail($sformatf("completion event %032h does not match command scope %0d tag %02h did %04h pasid %05h",
                     data, record.command.scope, record.command.tag, record.command.did, record.command.pasid));
  endfunction

  // --------------------------------------------------------------------------
  // Core reset drops every transfer in flight
  // --------------------------------------------------------------------------
  function void core_reset(bit held_valid, bit [11:0] held_tag);
    outstanding.delete();
    invalidations.delete();
    resident.delete();
    hit_watch.delete();
    for (int set = 0; set < 256; set++)
      set_members[set].delete();
    for (int tag = 0; tag < 4096; tag++)
      tag_busy[tag] = 1'b0;
    if (held_valid)
      tag_busy[held_tag] = 1'b1;
    foreach (changes[index])
      changes[index].retired = 1'b1;
    if (CONTEXTS_CLEARED_BY_RESET)
      model.reset_contexts();
  endfunction

  function void report();
    $display("SCOREBOARD accepted %0d responses %0d fault events %0d completions %0d (strict %0d)",
             accepted, responses, fault_events, completions, strict_completions);
    $display("SCOREBOARD status counts ok %0d perm %0d g-absent %0d h-absent %0d g-format %0d h-format %0d bus %0d no-context %0d",
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
             status_count[5], status_count[6], status_count[7]);
    $display("SCOREBOARD certain hits %0d timed %0d max latency %0d earlier-view results %0d",
             certain_hits, timed_hits, hit_latency_max, old_results);
  endfunction

endclass
