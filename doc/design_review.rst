==========================
Djembe-PTW Design Review
==========================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and who worked from the requirements and the plan alone. Each finding below
was shown with a concrete failing case. The plan was then fixed, and the
Djembe-PTW Specification carries the fixes. A second review of the fixed
plan found the three cases SR-1 to SR-3 at the end of the table, which are
fixed as well.

A cover names the testbench run (by its ``+test`` argument), the protocol
model or the check that now reaches the case. A cover marked "not yet run"
has not been run. Covers marked "see runs/" are layout runs, whose records
are kept with the runs.

2. Findings
===========

The findings, their fixes and their covers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-1
     - A hit loses the TLB port to a fill after it was accepted, waits in the
       intake register and is overwritten by the next request. Letting the
       front end always win starves fills instead.
     - serious
     - The owner of L1 is decided one cycle ahead, with ``fe_req_ready`` low
       for every cycle another source owns. The sources take L1 in
       round-robin order, so each waiting source owns it within four cycles.
     - The 5-cycle assertion in every run, ``+test=fill_race``, pipeline
       model.
   * - DR-2
     - With ``fe_rsp_ready`` low, a fill enters an empty L1 and adds a
       response that the full response queue cannot hold.
     - serious
     - Every L1 entrant takes a response credit, and a miss returns it at
       L3. Requests and replays also need replay-queue room.
     - ``+test=backpressure``, credit invariant of the pipeline model.
   * - DR-3
     - A stale hit is delivered after the completion record, or a walk
       started during the sweep copies an unswept walk-cache entry into a
       swept TLB set.
     - serious
     - Completion waits for the responses in flight, and in-scope walk-cache
       hits count as misses during the sweep. ECO 2 also waits for flagged
       walks.
     - ``+test=invalidate`` for both cases, data invariant of the message
       model.
   * - DR-4
     - After a short core reset, a new walk's ARID takes the beats of a read
       issued before the reset.
     - serious
     - ``rst_n`` also resets the AXI interface, so the fabric port resets
       with the core. The integration notes say so.
     - ``+test=core_reset`` with the memory model reset by ``rst_n``, and
       a bench assertion that no R beat arrives for an ID without an
       outstanding AR.
   * - DR-5
     - A core reset clears the acknowledge toggle and the held write is done
       again. A ring reset alone shows the core a request that was never
       sent.
     - serious
     - Each reset reaches both domains and clears both halves of the bridge.
       The node answers not-ready until both are out of reset.
     - ``+test=bridge_reset`` and ``+test=reset_both``, each reset in every
       cycle of a bridge transfer.
   * - DR-6
     - ECO 1 built on a plain 72-bit slot compare costs about 300 cells, and
       an OR-encoded merge index names a wrong slot when two slots match one
       region.
     - serious
     - Region and page matches are computed apart and kept as named nets,
       with a per-slot level-2 signal and an exact-first priority encoder.
     - ECO 1 patch on the trial netlist with its cell count, and
       equivalence of the patched netlist. Not yet run.
   * - DR-7
     - The macro row with the stock 10 um halo needs 347 um at a 260 um
       width.
     - serious
     - About 1 um of halo on macro backs and none on pin faces, with the row
       budget derived in the specification.
     - The floorplan check ``checks/floorplan_check.tcl`` in CI, and runs
       r01 and r03.
   * - DR-8
     - The bump model gives about 2.4% drop over the macro row against the
       2% limit.
     - serious
     - A mesh about twice as dense over the row, at least four M5 straps per
       macro stitched to M7, and a drop estimate before placement.
     - The IR sign-off on the routed layouts of runs r03 and r04 reads
       1.95% per rail. The estimate on the floorplan before placement was
       not made.
   * - DR-9
     - After a core reset the first lookup hits a random word that looks
       valid.
     - serious
     - A 256-cycle clearing sweep after every core reset, with
       ``fe_req_ready`` low until it ends.
     - ``+test=core_reset``, in which every set looked up in the first
       cycle after the clear misses.
   * - DR-10
     - A hit whose response meets ``fe_rsp_ready`` low counts more than
       5 cycles.
     - minor
     - The latency figure and its assertion cover hits accepted while
       ``fe_rsp_ready`` stays high.
     - ``+test=workload``, whose figures are ``lookup_rate_pct`` 100 and
       ``hit_latency_max_cycles`` 5.
   * - DR-11
     - The plan placed the 64x256 pins like the 256x128 pins, but each of
       them takes every M4 track.
     - minor
     - Pin data corrected, and its channel is at least 12.3 um wide.
     - The routed layouts of runs r03 and r04 have no router violation, with
       the line buffer's channel 12.7 um wide. The congestion map was not
       reviewed.
   * - DR-12
     - Two walks that miss together fill one page into two ways, and a later
       lookup hits twice.
     - minor
     - A fill writes the way that already holds its page, in the TLB and in
       both walk caches.
     - ``+test=fill_race``, pipeline model.
   * - DR-13
     - Under ECO 1 a request attached by region replays after the first
       fill, misses and walks, so it answers later than it would alone.
     - minor
     - None needed. The specification states the outcome and its order.
     - ECO 1 test. Not yet run.
   * - DR-14
     - Two beat writes and an entry read per line exceed the line buffer's
       one port when R streams.
     - minor
     - The entry is taken from the R register as its beat is written.
     - ``+test=fill_race``, with R beats streamed at a read latency of 0 or
       1 cycles.
   * - DR-15
     - Sinks about 300 um from the clock pin give an estimated 330 ps to
       380 ps of insertion against 350 ps.
     - minor
     - Wide-rule trunk on M6 and M7, and channel registers near the channel
       mouths.
     - Run r02 (skew 96.9 ps until the macros took leaves of their own), and
       ``make check-clock`` on run r04.
   * - DR-16
     - Ready outputs stay high for the synchronizer's cycles after
       ``rst_n`` falls.
     - minor
     - A domain is in reset from its synchronized reset, and the
       specification states the window.
     - ``+test=core_reset`` and ``+test=reset_both``, which check that no
       transfer is accepted from then on.
   * - SR-1
     - The responses to wait for are taken when the command is accepted. A
       lookup accepted after that reads a set before the sweep reaches it,
       and its stale hit leaves after the completion record.
     - serious
     - Fixed. The responses to wait for are marked in the cycle after the
       TLB sweep's last clear.
     - ``+test=invalidate``, message model.
   * - SR-2
     - A reset pulse only just long enough for the other clock to see it
       lets one half of the bridge leave reset while the other still holds
       its old toggle, so a held register write is performed twice.
     - serious
     - Fixed. Both halves hold their release after both resets end,
       40 ``clk`` cycles in the core half and 6 ``ring_clk`` cycles in the
       ring half, so the ring half is always released last.
     - ``+test=reset_both`` with short resets, ``+test=bridge_reset``.
   * - SR-3
     - A fill cannot both read and write the single-port TLB in one cycle
       to find a way already holding its page, and a slot released at its
       fill write lets a lookup that read the set earlier start a second
       walk.
     - serious
     - Fixed. A fill probes the set and then writes it, and the slot stays
       matchable until its write has passed L3.
     - ``+test=fill_race``, pipeline model.

3. Review of the revisions
==========================

Each revision's patch had one review by a reviewer who had no part in it and
who worked from the requirements, the specification and the patch alone,
with concrete cases run through the patched RTL and, for some, short
simulations. The findings are listed below. A finding that names no fix is
kept open here and in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - E1-1
     - The event queue is full and ``evt_ready`` is held low. Walk A passes
       guest level 2 and then faults at level 1, so it keeps its slot until
       its record leaves. 24 misses to other pages of A's region then attach
       to A and fill the replay queue, and 4 hits in other regions behind
       them wait: none of the 28 is answered in 4,000 cycles, with one slot
       busy. The base answers all 28.
     - medium
     - Open: nothing is lost, and progress returns when ``evt_ready`` rises.
       The fix, a region attach only to a slot whose walk has not finished
       (``!finished_q``), does not fit the revision's bound of 300 cells
       (see below), so hazard 7 holds for eco1 with this wait.
     - ``region_event_hold`` in ``eco/eco1_tests_only.patch``, which fails
       on the released RTL and is kept out of the revision's bench.
   * - E1-2
     - 24 misses to distinct pages of one region arrive back to back while
       its walk is past level 2. They fill the replay queue, ``fe_req_ready``
       is low for 428 cycles with at most 8 slots busy, and the last of 8
       hits behind them is answered after 1,429 cycles against 857 in the
       base (with 12 misses eco1 is faster: 863 against 984).
     - medium
     - Open: a region attach only while the replay queue holds fewer than
       8 entries (about 5 gates) is proposed but does not fit the bound
       (see below). Sections 3.2 and 14.2 describe the released behaviour.
     - ``region_stream`` in ``eco/eco1_tests_only.patch``, which fails on
       the released RTL.
   * - E1-3
     - A guest walk that ends in a 2 MB leaf at level 2, or a 1 GB leaf at
       level 3, counts as past level 2, so a second page of the region
       attaches, but there is no guest walk-cache entry for it to reuse: it
       saves no read and waits about 200 cycles longer.
     - medium
     - Open: setting the level signal only for a level-2 entry that points
       to a table is proposed (one gate in the walker). Alone it would fit
       the bound, but the two findings above would not.
     - The large-leaf cases of ``region_level2`` in
       ``eco/eco1_tests_only.patch``, which fail on the released RTL. The
       revision's ``region_level2`` has 4 KB leaves only.
   * - E1-4
     - No region run covers an invalidation while a request is attached, a
       core reset with attached requests, or a full replay queue of region
       waiters. The reviewer simulated all three, and each holds.
     - low
     - None needed in the RTL.
     - ``region_invalidate``, ``region_full`` and ``region_reset`` in the
       eco1 run ``+test=fill_race,region_merge +seed=4``.
   * - E1-5
     - The level signal is registered, so a lookup attaches from the cycle
       after the walker step, not from the step as section 14.2 reads. A
       sweep of 31 send offsets found the switch exactly there, with every
       translation correct.
     - low
     - Section 14.2 to say "from the cycle after the walker step".
     - Reviewer's sweep; the bench brackets the point by about 40 cycles.
   * - E1-6
     - A request attached by region holds no slot, so the STATUS busy count
       can read 0 while it waits. A driver that drains by polling that count
       before an invalidation can let its walk start afterwards with a guest
       walk-cache entry read before the table change.
     - low
     - Integration notes section 10 requires the drain of step 3 to wait
       for every request the front end had outstanding under eco1, not for
       a busy count of 0.
     - ``+test=region_drain``.
   * - E2-1
     - With a memory latency of 800 cycles, a miss accepted two edges before
       an invalidation command is not flagged, as section 14.3 states, so
       its completion comes before the walk's response. The bench's
       completion check then reports a completion offered before that
       response, although the design meets the specification.
     - low
     - Fixed in the testbench: the completion check judges a pending miss
       only when it was accepted at least three edges before the command.
     - ``+test=no_fill``, long walk part (commands 1, 2 and 3 edges after
       the request, 800-cycle reads). The previous check fails it at 1 and
       2 edges.
   * - E2-2
     - A command accepted in the two edges after a fill has written the TLB
       still flags the slot, but the page is already in the TLB, so an
       attached request's replay hits instead of walking again.
     - low
     - None needed for order: a pending hit is marked at the sweep's end
       and is delivered before the completion. Section 14.3 and hazard 8
       now state the outcome from W to W + 2, as do Interface 6.1 and
       Integration Notes section 7.1.
     - ``+test=no_fill``, window part (W, W + 1 and W + 2, alone and with
       one request attached).
   * - E2-3
     - The TLB replacement counter advances on a flagged write pass that
       writes nothing, and a walk-cache fill that writes in the cycle the
       sweep starts does not toggle that cache's counter.
     - low
     - None needed: only the hit rate is touched. Section 14.3 states the
       behaviour.
     - None.
   * - E2-4
     - No run flags a walk that faults, so nothing checks that the
       completion follows the fault records of flagged walks. Worked by the
       reviewer with six flagged faulting walks and ``evt_ready`` low: the
       order held (six faults, the completion, then the attached request's
       fault).
     - low
     - None needed in the RTL.
     - ``+test=no_fill``, faults part.
   * - E2-5
     - The window trial of ``+test=no_fill`` with seed 12 misses the edges
       W+1, W-5 and W-7 around the TLB write, though section 14.3 says it
       places a command at every edge.
     - low
     - Fixed in the testbench: each trial corrects its delay by the offset
       it measured, and the part fails when an edge from W-6 to W+3 is not
       reached. W-5 is reached only with the replay queue full, because
       with an idle front end the command's first sweep pass moves the
       write one edge later.
     - ``+test=no_fill``, window part.

After release 1.0 a trial revision of the eco1 patch
(``eco/eco1_review.patch``) took the three fixes proposed for E1-1 to E1-3:
a region attach only to a slot whose walk has not finished and only while
the replay queue holds fewer than 8 entries (``ptw_slot_table.sv``), and the
level signal no longer set by a guest leaf (``ptw_walker.sv``). It adds the
directed tests ``region_event_hold``, ``region_stream``, ``region_level2``
with 2 MB and 1 GB leaves, ``region_invalidate``, ``region_reset`` and
``region_full`` to the region run. On the released eco1 RTL the first three
fail (none of 28 requests answered in 4,000 cycles, ``fe_req_ready`` low for
424 cycles, a level-4 read 27 cycles after the first response) and the other
three pass. On the trial RTL all six pass, and the sign-off command's
function groups pass (bench 16 of 16, lines 100%, branches 99.8%, 29 of 30
and 20 of 20 mutants, survivor 13 alone).

The three tests of E1-4 pass on the released RTL, so they were moved into
the testbench part of ``eco/eco1.patch``, whose RTL part is unchanged, and
run in the region run of eco1 (run ``function_eco1_tests``: bench 16 of 16,
lines 100%, branches 99.8%, 29 of 30 and 20 of 20 mutants, survivor 13
alone). ``eco/eco1_tests_only.patch`` now holds only the three tests that
fail, for E1-1 to E1-3, and the trial patch's testbench is eco1's with it
applied.

The trial does not yet make an ECO. Its synthesis differs from the routed
base at 3,693 of 15,385 compared points (eco1: 2,840), and the revision edit
redrove about 4,700 nets and stopped on a combinational loop through cells of
the ``fault_record_q`` path, since the edit script then had no guard
against rewiring into a loop. Measured alone, the E1-3 fix edits 262 cells and the
E1-1 fix 457, over the 300-cell goal, while a cheaper form of E1-2 (attach
only while one of the replay queue's lower 8 entries is free) edits 298.
The three findings therefore stay open, and sections 3.2 and 14.2 of the
specification describe the released behaviour.

The edit script was then given a guard against such loops (``eco/README.rst``,
section 2), and the fixes were measured again in other forms against the
routed base with the release's synthesis script and settings. The table gives
the cells that each edit adds before timing repair, which added 16 more in
eco1. Each edit but the last was proved equal to its synthesized RTL.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - RTL
     - Synthesized cells
     - Cells added by the edit
   * - eco1 as released
     - 40,857
     - 277
   * - E1-3 alone
     - 40,782
     - 262
   * - E1-2 alone, attach while a lower replay entry is free
     - 41,202
     - 298
   * - E1-1 alone, ``!finished_q`` in the slot table's region attach
     - 40,779
     - 457
   * - E1-1 alone, the level flag cleared when the walk finishes
     - 40,852
     - 3,221
   * - E1-1 alone, ``!finished_q`` on the kept net
       ``slot_guest_past_level2_net``
     - 40,964
     - 429
   * - All three, E1-1 as the cleared level flag (18 loops broken)
     - 40,704
     - 417
   * - All three, E1-1 on the kept net
     - 40,852
     - 415
   * - All three as in ``eco1_review.patch``
     - 40,908
     - no edit: one counter bit still differs after four attempts

Every form of E1-1 is well over the bound. The region logic of eco1 has no
counterpart in the base, so the edit copies all of it from the new netlist,
and each RTL change moves the mapping of that logic. The kept-net form adds
24 gates of function, but its synthesis has 107 cells more than eco1's and
its edit 152 more. A mapping of the copied logic alone for area, with the
same cells, gave 591 cells in place of the 467 that the edit of the kept-net
form with all three fixes placed (its 415 added and 52 reused spares), so it
gains nothing. E1-1 to E1-3 stay open, with E1-3 alone the only fix that
would fit. The trial synthesized netlists and edits are not kept in the
repository.
