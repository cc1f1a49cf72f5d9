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
simulations. The eco1 patch had a second review of the same kind once it
had taken the fixes of E1-1 to E1-3, with its cases traced by hand and none
simulated. Its findings are E1-7 to E1-11. The form that shipped in
release 1.2, with ``exact_found_q``, ``lower_full_q`` and ``l3_replay_q``,
had a third review of the same kind, traced by hand. It worked six cases
through the patch: a miss to a slot's page or region in each cycle from the
slot's allocation to two cycles after, an exact and a region match on two
slots in one cycle, a region match in the cycle that the exact-match slot
finishes or faults, a core reset in the cycle that ``exact_found_q`` is set,
the lower half of the replay queue filling and draining in the cycle of a
region match, and the replay of a request that attached by region. None of
the six broke the RTL. Its findings are E1-12 to E1-14. The findings are
listed below. A finding that names no fix is kept open here and in the test
plan.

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
     - Fixed in eco1. A slot whose walk has finished takes no region attach
       (``!finished_q`` in each slot's region term of the merge vector), so
       later misses of the region walk on their own while the record waits.
       Requests that attached before the walk ended still wait (E1-7).
       Specification 14.2 and hazard 7 state the outcome.
     - ``region_event_hold`` in the eco1 run
       ``+test=fill_race,region_merge +seed=4``. It fails on eco1 as
       released (Djembe-PTW Test Plan, section 6.2).
   * - E1-2
     - 24 misses to distinct pages of one region arrive back to back while
       its walk is past level 2. They fill the replay queue, ``fe_req_ready``
       is low for 428 cycles with at most 8 slots busy, and the last of 8
       hits behind them is answered after 1,429 cycles against 857 in the
       base (with 12 misses eco1 is faster: 863 against 984).
     - medium
     - Fixed in eco1. No lookup attaches by region while entries 0 to 7 of
       the replay queue are all valid (``lower_full_q``, a flop), and a
       replay never attaches by region, as before. A waiter takes the first
       free entry, so region waiters hold only entries 0 to 7, entries 8 to
       15 stay for other misses, and those misses take free slots.
       Specification 14.2 and hazard 12 state the outcome.
     - ``region_stream`` in the eco1 run
       ``+test=fill_race,region_merge +seed=4``. It fails on eco1 as
       released (Djembe-PTW Test Plan, section 6.2).
   * - E1-3
     - A guest walk that ends in a 2 MB leaf at level 2, or a 1 GB leaf at
       level 3, counts as past level 2, so a second page of the region
       attaches, but there is no guest walk-cache entry for it to reuse: it
       saves no read and waits about 200 cycles longer.
     - medium
     - Fixed in eco1. A guest leaf step does not mark the slot past
       level 2 (``level2_mark = reached_level2 && !guest_leaf`` in the
       walker), so a miss behind a 2 MB or 1 GB leaf walks at once.
       Specification 14.2 and hazard 13 state the outcome.
     - The 2 MB and 1 GB leaf cases of ``region_level2`` in the eco1 run
       ``+test=fill_race,region_merge +seed=4``, each checked in two forms
       (Djembe-PTW Test Plan, section 6.3). They fail on eco1 as released
       and on the revision with this fix taken out (section 6.2).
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
   * - E1-7
     - The event queue is full and ``evt_ready`` is held low. Walk A has
       checked a level-2 guest entry that points to a table and still has
       its level-1 table translation and level-1 guest read to do, about
       200 cycles at a 40-cycle read latency. Misses to up to 8 other
       mapped pages of the region attach to A meanwhile, because A has not
       finished. A's level-1 guest entry is not present, so A faults and
       keeps its slot until its record leaves. Its waiters are replayed
       only after ``evt_ready`` rises, where the base answers them with
       status 0 while ``evt_ready`` is low. A lookup at L3 in the cycle of
       A's faulting step attaches as well, since ``finished_q`` rises one
       edge later at the earliest.
     - medium
     - Open in this revision. The fix is a per-slot pulse at the end of a
       faulting walk that makes the slot's waiters eligible for replay
       (about 30 gates). It changes the fault order that awaits the
       customer's approval (Integration Notes, section 10), so it is to be
       taken with that approval. Hazard 7 states the present outcome.
     - ``region_event_fault`` in the eco1 run
       ``+test=fill_race,region_merge +seed=4``, which passes. It checks
       the outcome of hazard 7 as the revision ships: with 8 pages of the
       region attached and ``evt_ready`` held low for 4,000 cycles, no read
       and no response, then each waiter's own level 1 read and status 0
       within 500 cycles of the rise. It fails on the revision with the
       waiters released when the walk ends, the outcome of the fix, and on
       one that never releases them (Djembe-PTW Test Plan, section 6.2).
   * - E1-8
     - The patch as first changed picked the lowest slot over page and
       region matches alike, so an exact match lost its priority. In
       ``region_exact_first`` the long walk holds slot a and the short walk
       of another page of the region a higher slot b, both past level 2. A
       repeat of the short walk's page waits on slot a, is replayed after
       the long walk and hits, so it is answered after the long walk, and
       the test fails. A request whose own page is in flight then waits on
       another page's walk of up to 9 dependent reads, and the fault order
       put to the customer no longer covers only requests of other pages.
     - medium
     - Fixed in eco1. The slot table's flag ``exact_found_q``, loaded from
       the next state of the four match registers, closes the region term
       whenever a slot matches the page, so an exact match always wins and
       the single pick stays (Specification 3.2, 14.2).
     - ``region_exact_first`` in the eco1 run
       ``+test=fill_race,region_merge +seed=4``, which passes. It fails on
       the first form (Djembe-PTW Test Plan, section 6.2).
   * - E1-9
     - The region term adds more than one gate level to the one-cycle merge
       path. Counted from the kept nets, ``region_open`` (fanout 24, with a
       buffer stage), an AND3 with the level and finished flags and the OR2
       of ``slot_merge_term`` stand ahead of the encoder, 2 to 3 levels
       more than the base. Behind the decision, the replay queue's write,
       ``valid_next`` and the 8-input AND into ``lower_full_q`` add 2 more.
       At 20 to 30 ps a level this is an estimated 100 to 150 ps at SS,
       against the base's worst setup slack of +69.3 ps (Specification
       12.4). ``exact_found_q`` takes ``alloc_onehot`` into its D input, so
       it ends the same path.
     - low, high if the sign-off timing of eco1 shows the path negative
     - None in the RTL. Every input of the region term is a flop
       (``l3_replay_q``, ``lower_full_q``, ``exact_found_q``, the level and
       finished flags), and the path is timed and repaired in the layout
       step of eco1.
     - Layout step of eco1 and its sign-off timing at SS, worst path from
       the L3 flops through ``merge_first`` to ``valid_q``,
       ``lower_full_q``, ``exact_found_q`` and the slot valid bits.
       In the release run r15 the region term's paths from
       ``l3_replay_q`` and ``exact_found_q`` through the pick to the
       walker's state gates and to ``lower_full_q`` have +114 to
       +134 ps at SS, and the worst setup path of the revision, the L2
       compare into ``exact_found_q``, +44.0 ps (``r13_eco1_splices``).
   * - E1-10
     - A region attach saves no read once the slot's region entry is in
       the guest walk cache. This holds for a walk that started with a
       guest walk-cache hit, and for one that has filled the cache and has
       only its level-1 read and final host walk left. The waiter waits for
       those reads and the fill passes, is replayed and makes the reads it
       would have made at once. Its latency roughly doubles.
     - low (performance)
     - None in the RTL. The level condition keeps the wording of the change,
       once the slot's guest walk has passed level 2. Specification 14.2
       states the cost.
     - ``region_level2``, the request sent after the first read of a walk
       that hit the guest walk cache (step 5 of ``region_after_step``). It
       measures the attach: no level-3 read of its own, and its level-1
       read and response after the first walk's response.
   * - E1-11
     - The protocol model's ECO 1 configuration still held the region merge
       as first written, with no finished-slot rule and no bound on region
       waiters. At the model's size a region attach to a finished slot, or
       one while the replay queue's lower-half entry is held, was allowed
       in the model and refused in the RTL, so the passing run said nothing
       of the revision's order and progress.
     - low
     - Fixed in the model. Under its ECO 1 switch a lookup joins the slot of
       its page when there is one. Only otherwise may it join a slot by
       region, which must not have finished, and only while fewer than half
       the replay entries are held. An invariant checks that region waiters
       hold at most half the queue (Specification 15.1 to 15.3).
     - ``make model``, ECO 1 configuration: 7,383,732 states in 273 s, no
       error. With the region attach allowed while fewer than 2 entries
       are held, it fails the invariant within a second.
   * - E1-12
     - ``exact_found_q`` and ``lower_full_q`` are loaded from the next
       state of the match registers and of the replay queue's valid bits,
       which come after the pick. The 24-way OR of ``exact_found_q`` and
       the 8-way AND of ``lower_full_q`` therefore sit at the end of the
       one-cycle merge path, 4 to 7 gate levels past the base's endpoints
       there.
     - medium
     - None in the RTL, since the revision meets its timing. On the
       extraction of run r15 the worst setup path into ``exact_found_q``
       has +35.3 ps at SS by the flow's timer (+44.0 ps by the sign-off,
       the revision's worst path, E1-9), against +272.5 ps into
       ``ahead_region_q``, and the worst into ``lower_full_q`` +111.5 ps.
       An equal form that takes ``alloc_valid`` only at the last gate is
       recorded for a later revision.
     - Sign-off timing of eco1 at SS in the release run.
   * - E1-13
     - A request attaches by region and its own walk faults while
       ``fe_rsp_ready`` is low. The first requester's response waits in the
       response queue, the attached request is replayed once that response
       has entered it, walks and faults, and its fault record leaves on the
       event port before that response is sampled. Section 14.2 and
       Interface 6.1 said the record follows the response.
     - medium
     - The documents are corrected, and the RTL is unchanged: the response
       order and the order of fault records hold, and the fault record and
       the first response are in a free order while ``fe_rsp_ready`` is
       low (Specification 14.2, Interface 6.1, Integration Notes section
       10). A stronger order would hold fault records behind marked
       responses, which is a larger change for the customer's decision.
     - ``region_fault_order`` with the response port held, in the eco1
       run ``+test=fill_race,region_merge +seed=4``. Its held cases also
       time the attached request's level 1 read against the first slot's
       release, and fail on releases 5 to 11 cycles early but not on one
       a single cycle early (Djembe-PTW Test Plan, sections 6.2 and 6.3).
   * - E1-14
     - Back-to-back misses to distinct pages of one region park on its walk
       past level 2 while slots are free, which section 3.2 said never
       happens.
     - low
     - Section 3.2 limits the sentence to the base and states the eco1
       case.
     - ``region_after_step`` step 4 in the eco1 bench.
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
(``eco1_review.patch``, no longer kept) took the three fixes proposed for
E1-1 to E1-3: a region attach only to a slot whose walk has not finished
and only while the replay queue holds fewer than 8 entries
(``ptw_slot_table.sv``), and the level signal no longer set by a guest leaf
(``ptw_walker.sv``). It adds the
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
alone). The three tests of E1-1 to E1-3 stayed out of the bench as listed
misses until the revision took the fixes, and they now run in the same
region run. So does ``region_event_fault``, the cover of E1-7, which passes
on the revision's RTL.

The trial does not yet make an ECO. Its synthesis differs from the routed
base at 3,693 of 15,385 compared points (eco1: 2,840), and the revision edit
redrove about 4,700 nets and stopped on a combinational loop through cells of
the ``fault_record_q`` path, since the edit script then had no guard
against rewiring into a loop. Measured alone, the E1-3 fix edits 262 cells and the
E1-1 fix 457, over the 300-cell goal, while a cheaper form of E1-2 (attach
only while one of the replay queue's lower 8 entries is free) edits 298.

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
gains nothing. The trial synthesized netlists and edits are not kept in the
repository.

The edit as now taken was derived from the change instead (run
``r13_eco1_splices``, ``eco/README.rst`` section 3). The region term is
written at each slot's kept page match and the level mark beside the
walker's kept ``reached_level2``, and the edit script moves the loads of
the base nets that carry those to copies of the new kept nets, so that the
base's compare, pick and all the logic behind the merge decision stay as
they are. It adds 56 gates and the 3 registers and reuses 4 spare gates,
and with 3 cells of timing repair the layout adds 62 and moves none,
against the bound of 300. The trials of run r13 showed two causes of large
edits. Registers of the new synthesis can carry another form suffix in
their names than the base's (62 of them in this revision), which the cone
search took as new registers, and every register that the merge decision
reaches within the cycle was matched against a new mapping of the same
logic. Whether the first cause also acted in the trials above was not
checked.

4. Review of the compact derivative
===================================

The plan's additions for the compact derivative and the clock-path
transition limit (Djembe-PTW Specification, sections 12.5 and 17) had one
review by a reviewer who had no part in them and was given only the
requirements and the plan. The review worked the derivative's budgets
against the released design's floorplan, pin, grid, bump and clock tree
scripts, its run records and the macro views, and found two serious, three
medium and four minor faults. The plan was first drafted at 60% starting
utilization, and DR-20 moved it to 55%. The findings are listed below. A
cover that names a run is a layout run whose record is kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-17
     - Each SRAM clock pin loads 25 fF in the macro views, as much as about
       52 scan-flop clock pins, and joins a leaf net after the tree is built
       for 45 ps. Driven by ``BUFx4`` to ``BUFx8`` at SS with a 40 ps input
       transition and about 10 fF of other load, the pin sees 109 ps to
       60 ps, so no limit near the tree's 45 ps can hold.
     - serious
     - One clock-path transition limit of 55 ps for every corner and mode,
       the builder's 45 ps target and 10 ps for routed leaf wire. The
       specification's macro pin load is corrected to 25 fF. The derivative
       drives each macro clock pin from a ``BUFx12f`` of its own beside the
       pin, 37.4 ps at SS on 30 fF (Specification 12.2, 12.5, 17.7).
     - The project's clock-slew check on the derivative's final layout at
       every corner and mode, with the macro clock pins named in its worst
       list, run r21.
   * - DR-18
     - At the derivative's core width the line buffer leaves the row. The
       base's fallback puts it unmirrored in the band's north-east corner,
       its write data 51 um to 63 um above the R pins and its pins facing
       west, away from them, and its back across 44 um of the AR pin
       span.
     - serious
     - The floorplan is redesigned from the data flow. The line buffer
       stands mirrored in the band's south-east corner, one halo above the
       row, its pins facing a channel of 12.812 um at the east edge, with
       the R data pins facing its write data and the AR pins above it. The
       fallback is not used (Specification 17.4, 17.5).
     - The derivative's floorplan check (``line_buffer``,
       ``buffer_channel``, ``buffer_pin_face``, ``buffer_channel_clear``
       and ``read_data_span``), which must reject the bad floorplan of
       ``make GRADE=compact check-floorplan-fails``, and the congestion map
       of the trial global route, run r21.
   * - DR-19
     - The plan set 231 um of row against 223 um of core. The
       specification's own row is 241.906 um plus a line buffer channel of
       at least 12.3 um, 254.2 um, and the floorplan script's channel
       minimum of 12.0 um holds 250 M5 tracks for 256 read pins.
     - medium
     - The budget is restated at 254.206 um against the core's 233.118 um,
       with the channel minimum at 12.3 um (256 x 0.048 um) in the
       floorplan script and check. The pair channels keep 16.112 um
       (Specification 17.4).
     - The floorplan check's ``row_budget`` judgement on the derivative,
       which requires the line buffer out of the row exactly when the
       budget exceeds the core width.
   * - DR-20
     - About 87% of the cells belong in the band above the row. At 60%
       starting utilization the band is 223 um x 62.4 um, and with the line
       buffer in it about 12,300 um2 for 7,600 um2 of cells, 62% (72% with
       the placer's padding), against 34% on the base, whose fullest
       5.4 um tile already reached 78%.
     - medium
     - The derivative's starting utilization is 55%. The band density is
       derived in the specification, 53.1% at the final cell area and
       61.7% with padding, and the placement density target is 0.70
       (Specification 17.4).
     - The trial global route of the derivative's placement, with zero
       overflow and its congestion map recorded before detailed routing,
       run r21.
   * - DR-21
     - Base, ``eco1`` and ``eco2`` read the same mode files, the 1000 MHz
       grade reads them too, synthesis and the hand-off constraints are
       written from them, and ``eco2`` adds 24 flops to existing leaves. A
       limit cannot enter one released layout alone, and a limit file among
       the constraints would be applied by the check to every layout.
     - medium
     - The limit stands in ``constraints/clock_transition.sdc``, which only
       the derivative's two mode files read. The released layouts keep
       their mode files and views and are measured against the limit
       through the check's extra-constraint setting, with their worst pins
       recorded (Specification 12.5).
     - The clock-slew check on the four released layouts through its
       extra-constraint setting, run r20, and ``make check-slew-fails``,
       in which a limit of 5 ps must fail the check.
   * - DR-22
     - The plan put the west pins on the whole edge, where they have about
       62 um above the row. It counted 337 AXI4 pins, where the port has
       338. It gave the IR model's macro power as 74 mW, the workload's
       macro share, where the model counts 51 mW. The floorplan and
       utilization checks held 46%, which the derivative's 55% fails.
     - minor (four faults)
     - The plan is corrected. The floorplan and utilization checks take the
       starting utilization target of each configuration from its flow
       settings (Specification 17.9).
     - The derivative's floorplan check (``start_utilization``,
       ``pin_order``) and its utilization check.

5. Review of the clock repair
=============================

The plan for the clock repair of the released layouts (Djembe-PTW
Specification, section 12.6) was reviewed against run r20, the tree and
repair scripts and the release 1.4 figures. The review found four serious,
two medium and one minor fault, listed below with their fixes. Run r24 is
the repair's own run on the base and the grade, and run r25 the whole
sign-off of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-23
     - On ``clknet_4_10__f_clk`` a ``BUFx8`` drives 16 ``BUFx6f`` inputs,
       18.8 fF of wire and the macro's 25 fF. With the macro moved to a
       driver of its own the net still carries about 40 fF, which the
       ``BUFx8`` drives at about 67 ps at SS, and upsizing the leaf buffers
       adds load to that net.
     - serious
     - The repair works by net at any level. The driver of every net with
       a pin over takes the smallest larger size that brings the net under
       the stage's target on the timer with the extracted wires, or its
       loads are split with a copy of it. A driver whose own input is over
       waits for the net above it (Specification 12.6).
     - The repair's trace and pass log, with the worst pin of each kind
       before and after at every corner and mode, and the own clock-slew
       check gating the base, run r24.
   * - DR-24
     - At SS the grade has 288 pins over, 279 of them buffer inputs, and a
       macro net holds at most 17 of them, so most lie on nets with no
       macro pin and were never traced.
     - serious
     - The stage starts with a trace of every pin over (net, driver, load,
       level) and counts distinct pins. The grade's pins over lie mostly on
       the gated trees below ``ICGx8DC`` gates, on nets of 30 to 40 fF of
       wire whose far pins are slowed by the wire, and those nets are split
       (Specification 12.6).
     - The trace table of the grade and the own check gating it, run r24.
   * - DR-25
     - Taking a macro's 25 fF off a net clocks the registers below it
       earlier, about 19 ps at SS and 9 ps at FF, against FF hold margins of
       +7.2 ps to +12.6 ps, and setup of +26.2 ps on the grade.
     - serious
     - Every path is timed again on the extracted wires after each pass.
       Hold is repaired by buffers alone, with every cell held, where the
       flow's 5 ps margin is not met, and on the paths into the macros up
       to 10 ps. Port skew and the mean arrival are measured again and the
       integration notes updated.
     - Setup and hold per mode and corner before and after, run r24, and
       the sign-off timing of run r25.
   * - DR-26
     - A driver on the macro's present net loses about 21 ps of the
       macro's lead at FF, and a single buffer one level higher makes it
       about 35 ps earlier and the skew about 105 ps.
     - serious
     - Each macro gets two buffers from the level above its old net, the
       last a ``BUFx12f`` beside the clock pin, the first sized on the
       timer to keep the macro's arrival at SS and FF, sized again on the
       routed wires after each pass. The paths into the macros get hold
       buffers up to a 10 ps margin (Specification 12.6).
     - Macro arrival at SS and FF before and after, macro-input hold and
       skew, run r24.
   * - DR-27
     - ``constraints/func.sdc`` feeds synthesis, every stage and the
       hand-off, so putting the limit there would rebuild every
       configuration from synthesis.
     - medium
     - The limit enters the sign-off modes, the repair stage, the own
       check and the hand-off constraints of the repaired configurations.
       Synthesis and the stages before the repair read the mode files
       without it.
     - The synthesized netlist and the DEFs before the repair keep their
       checksums (049bbb19, 9c372fb7), runs r24 and r25.
   * - DR-28
     - A rebuilt tree repeats the later repairs that may have made the
       gate leaves, and replaying ``eco1`` on a rebuilt base regenerates
       repair-made names listed in its frozen table.
     - medium
     - The repair is a stage on the routed database, so the tree is not
       rebuilt. The revisions' frozen tables are regenerated by their
       layout step on the repaired base, and a new check reads each
       exception against the start and final layouts and fails on a name
       that matches no removed or added cell.
     - ``make eco1-frozen`` and ``make eco2-frozen``, and
       ``make check-frozen-names-fails``, runs r24 and r25.
   * - DR-29
     - The worst released pin is ``eco2``'s 125.2 ps at SS. The final
       database is filled, and one query is not enough, since the stage's
       own loads and reroutes move nearby pins.
     - minor
     - The stage removes and restores filler, works to 51 ps, 4 ps below
       the limit, and repeats on each new extraction until no pin is over.
     - The own check at every corner and mode on the final layouts, run
       r25.

6. Review of the hold repair
============================

The plan to repair hold only at failing ends (Djembe-PTW Specification,
sections 12.4 and 12.6) was reviewed against runs r27 and r28 and the
release 1.6 scripts. The review found four serious faults and one minor
one, listed below with their fixes. Run r30 measures release 1.6 before the
change, run r31 rebuilds the five layouts, and run r32 is the whole
sign-off of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-30
     - The revisions' layout repairs hold on global-route estimates, only
       where hold is negative, with a 2 ps margin, and only reports its
       extraction after routing. Scan inputs move 10 to 20 ps between the
       two, and ``eco2``'s 24 new flops join links whose buffers were sized
       with padding for the old ones.
     - serious
     - The revision's saved database is checked on a new extraction at
       5 ps and 10 ps on the macro inputs, buffers go on the ends under the
       margin with every other cell held and are routed, and the step fails
       where an end stays under. The buffers count among the revision's
       changed cells.
     - The revisions' check logs (no end under the margin on either, run
       r31), their sign-off hold at FF in both modes and their change
       counts, run r32.
   * - DR-31
     - The repair on extracted wires places and routes its buffers after
       its hold call and never times hold again, and the clock repair ends
       with a slew repair, placement and routing of its hold buffers. In
       run r24 that slew repair resized two delay cells on the line
       buffer's write data.
     - serious
     - Both stages end with a check that reloads their saved database
       in a run of its own, which extracts, buffers the ends under the margin with
       every other cell held, routes them, extracts again and fails where
       an end stays under. ``make hold-check-fails`` shows it failing.
     - Each stage's log and the per-stage table of run r31.
   * - DR-32
     - All five configurations run the same repair scripts under one make
       digest each, so one configuration could not keep its release 1.6
       layout from a clean checkout while the others change.
     - serious
     - The form of the hold calls is a setting of each configuration
       (``missed``, or release 1.6's ``padded``), and the revisions take the
       base's. Under ``padded`` the derivative rebuilt its release 1.6 DEFs
       byte for byte (run r31). All five close under ``missed``.
     - The release run's DEF checksums, run r32.
   * - DR-33
     - The derivative's worst clock pin was 53.8 ps, and giving it the
       base's clock repair would strand the nine macro drivers that its
       tree stage already placed.
     - serious
     - The derivative would take only the net passes of the clock repair.
       Its rebuilt worst pin is 48.3 ps at SS, so it takes none and is
       released from its final database as before.
     - The own clock-slew check of the derivative, runs r31 and r32.
   * - DR-34
     - Run r27's 4.5 to 21 ps gap in SRAM clock arrival is at SS, while
       hold into the macros is judged at FF, and a margin set from the SS
       range would double the macro margin and bring the padding back.
     - serious
     - The hold gap of each repair stage against the sign-off was measured
       at FF in both modes per end class before any rebuild: at most 3.2 ps
       on scan links and 4.1 ps on the macro inputs, inside 5 ps and 10 ps,
       which stay. The SS arrival gap was traced to a zero load left on the
       SRAM driver nets in the clock repair, which release 1.7 removes.
     - The correlation table and the arrival trace, run r30.
   * - DR-35
     - No run recorded the stages before the repair behind the tree, and
       that repair shared a make step with the tree. The base's sign-off
       record, the integration notes and the grade's setup and skew go
       stale with the rebuild.
     - minor
     - The checksums were recorded on release 1.6, the tree became a make
       step of its own, the base's record and the integration notes were
       renewed, and the grade's setup and skew were taken as budgets.
     - Runs r30, r31 and r32.

7. Review of the L1 credit rule and the sweep hold
==================================================

The mended arbitration of the Djembe-PTW Specification, section 3.1 (the
credit test at the grant with the credits returned at the same edge, and
the credit owed to a fill or replay that failed it), the sweep hold of
section 5 and the large-leaf format of section 3.4 were reviewed against
the specification, the interface and the RTL. The review found one serious
fault and two minor ones in the first form of the owed credit, listed
below. It found none in the sweep hold of the TLB and the walk caches, the
large-leaf format, credit conservation, the 5-cycle hit bound or the
lookup rate, and none in their meeting with the changes of ``eco1`` and
``eco2``.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-36
     - One owed flag served fill and replay together. With six responses
       held, a replay eligible and fill writes completing one after
       another, a front end that lets one response go at the fill's turn
       gives every credit to a fill write, and the replay, whose turn comes
       right after the fill's, fails each time. The replay is passed over
       by up to one fill write per walk in flight, about 280 cycles, and
       the stated bound of four cycles after the next credit is false.
     - serious
     - The credit is owed to the first fill or replay that fails its test,
       and no other source takes a credit until that one has had its pass
       or no longer waits. The other of the two is owed the credit after.
       The bound is restated as four cycles after the third credit
       returned while the source waits.
     - ``+test=credit_order`` (a replay among nine fill writes, one
       credit at a time, in three round-robin phases) and the pipeline
       model's grant bounds (specification, section 15).
   * - DR-37
     - A fill write that the sweep holds between the read and the write of
       its set still counted as waiting, so an owed credit refused the
       front end for about 8 cycles after ``fe_rsp_ready`` rose, while
       credits piled up.
     - minor
     - A fill write counts as waiting only while the sweep does not hold
       it.
     - ``+test=credit_order`` (``fe_req_ready`` low for at most 3 edges
       after ``fe_rsp_ready`` rises).
   * - DR-38
     - The owed flag was cleared when the registered replay pick lapsed for
       a cycle (an any-slot waiter with no slot free), although a page
       waiter of the queue could replay, so the front end took the next
       credit ahead of it.
     - minor
     - The replay queue reports whether any entry can replay, from its
       registers, and the replay's owed credit lasts while one can.
     - No test reaches the lapse of the pick, and the pipeline model has
       no registered pick, so the case is not covered. The fix was read in
       the RTL.
