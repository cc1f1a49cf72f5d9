.. ----------------------------------------------------------------------------
.. test_plan.rst : testbench runs, checks and their results
.. ----------------------------------------------------------------------------

======================
Djembe-PTW Test Plan
======================

1. Testbench
============

The top-level testbench ``tb`` (``tb/``) is self-checking and drives
``djembe_ptw`` at its ports alone. It is written from the Djembe-PTW Interface
and the Djembe-PTW Specification, not from the RTL, and never looks inside the
design. Each port group has its own agent: a front-end driver with random idle
cycles and response stalls, an invalidation driver, an event sink with random
backpressure, an AXI4 read memory and a register ring master that keeps one
access outstanding. The memory returns each read after a random latency,
interleaves the beats of different IDs, returns error responses on chosen
beats and can withhold the second beat of chosen lines.

A page-table builder writes guest and host tables into a sparse memory image,
with pages of every kind: ordinary, large, shared sets and every walk fault.
The reference model translates a request from that image and from the context
registers that the ring has written. The scoreboard pairs every response and
event with its request, compares it with the reference model and checks the
ordering rules. A response may also match an earlier memory image until a
drained invalidation that covers the change has completed.

A run is chosen by ``+test`` and seeded by ``+seed``. ``+test`` may name
several tests separated by commas, which then run in turn, because the
sign-off takes at most twelve runs. The sign-off appends
``+period_ns=1.111``, so ``clk`` runs at 1.111 ns and ``ring_clk`` at 10 ns
with a random phase. The sign-off of the 1000 MHz grade runs the same bench,
unchanged, with ``+period_ns=1``, and that of the compact derivative runs it
at 1.111 ns on the derivative's routed netlist. Only the resets at the fastest ``clk`` in
``+test=reset_both`` run ``clk`` at 0.55 ns, the shortest period for which the
specification derives the holds of the register bridge. A run ends with
``BENCH PASS`` or ``BENCH FAIL``.

2. Runs
=======

The runs listed below make up the bench. Hazard numbers refer to the table of
hazards in the Djembe-PTW Specification (section 6), and DR and SR to the
Djembe-PTW Design Review.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Plusargs
     - What it checks
     - Rules and hazards covered
   * - ``+test=translate +seed=1``
     - Register map with distinct values, complements and unmapped
       addresses. Reads per walk for every row of the read-count table,
       also after invalidations of other scopes. Two walk-cache fills that
       meet. Counters after twelve distinct misses and after twelve misses to
       one page. Every walk fault alone and together, hits with every access
       type, merges of back-to-back misses, mixed traffic. STATUS when idle,
       counters against the scoreboard and every status code reached.
     - Specification 3.2, 3.3, 3.4. Interface 4.5, 4.6, 5.2, 5.3, 6.1.
       Hazards 3 and 4.
   * - ``+test=invalidate +seed=2``
     - Front-end cycles given up by a sweep under a stream of hits. Each
       scope during hits and during mixed traffic. Hits held in the response
       queue at acceptance and hits that read a set just before its clear.
       Address scope on a changed leaf followed by a strict request. Walks
       started during a sweep against guest and host walk-cache entries of
       the scope. Walks in flight at acceptance. INVALIDATIONS counter.
     - Specification 5. Interface 3.3, 4.3, 6.2. Hazards 2, 8, 10 and 11.
       DR-3, SR-1.
   * - ``+test=backpressure +seed=3``
     - Completion record behind at most one waiting fault. Random
       backpressure on every port. Walks ending while the response port is
       held, with requests refused. Faulting walks with the event port held.
       48 distinct misses at long read latency. Every port held, then
       released.
     - Specification 3.1 (credits), 3.2. Interface 3.2, 3.4. Hazards 4
       and 7. DR-2.
   * - ``+test=fill_race +seed=4``
     - Back-to-back hits with fills among them, every hit within 5 cycles.
       Misses to one page back to back and around its fill, one walk per
       page counted from the reads of its leaf line. R beats streamed at a
       read latency of 0 or 1 cycles.
     - Specification 3.1, 3.2. Hazards 1, 3 and 5. DR-1, DR-12, DR-14,
       SR-3.
   * - ``+test=core_reset +seed=5``
     - Core resets in mid-traffic with reads outstanding and a command held.
       A ring access during a core reset answered not-ready. Every set filled
       with stale leaves, then every lookup after the clearing sweep misses.
     - Specification 4.6, 8.2, 8.6. Interface 7.1 to 7.3. Hazard 9. DR-4,
       DR-9, DR-16.
   * - ``+test=bridge_reset +seed=6``
     - Each reset alone, started one ``clk`` period later in each trial
       across a whole bridge transfer, with a read or a write. Reply status
       and data, register contents after the reset and the next access.
     - Specification 8.2 to 8.4. Interface 6.3. Hazard 9. DR-5, SR-2.
   * - ``+test=reset_both +seed=7``
     - Both resets together in mid-traffic with a write in flight. The ring
       reset alone under translation traffic. A packet in the first ring
       cycle after a ring reset. 16 ring resets of 12 ns to 16 ns against the
       request toggle. 16 ring and core resets of 12 ns to 16 ns and of 20 ns
       at the fastest ``clk`` of 0.55 ns, each with the request toggle left
       high by a write. Ring forwarding, status 2 and read-only registers.
     - Specification 8.1 to 8.6. Interface 3.6, 5.1 to 5.3, 6.3, 7.
       Hazard 9. DR-5, DR-16, SR-2.
   * - ``+test=axi_errors,credit_starvation,large_leaf_pat,sweep_fill_race +seed=8``
     - Walks of several address spaces in step from empty walk caches. Bus
       errors on the beat that holds the entry and on the other beat, with
       interleaved beats. One walk in every slot whose leaf entry lies in
       beat 0, all ending while the second beats are withheld. Then the
       four tests of section 2.1.
     - Specification 3.3, 3.4. Interface 3.5. Hazard 6. Section 2.1.
   * - ``+test=workload +seed=9``
     - Sustained mixed traffic with invalidations, then a window of
       back-to-back hits. Prints ``lookup_rate_pct`` and
       ``hit_latency_max_cycles`` and gives the activity for power.
     - Specification 3.1. Interface 3.2. DR-10.
   * - ``+test=random +seed=10``
     - Twelve phases of random backpressure and read latency, changed leaves
       and commands of random scope, with and without waiting for each
       completion. Every status code reached.
     - All of the above, at random.
   * - ``+test=random +seed=11``
     - As the run above, with another seed.
     - All of the above, at random.
   * - ``+test=invalidate +seed=12``
     - As the run with seed 2, with another seed.
     - As the run with seed 2.

2.1 Arbitration, large leaves and sweep against fill
----------------------------------------------------

Three tests check the rules that release 1.7 broke: the credit test of L1
arbitration, the alignment of large leaves and the order of a TLB fill
against the invalidation sweep of its set. A fourth, ``credit_order``,
checks that an owed credit goes to one fill or replay at a time and that a
fill held by the sweep owes nothing. They follow ``axi_errors`` in the run
with seed 8. A test of this group that follows another starts from a
core reset of the minimum length and writes the contexts again, so it sees
nothing that the earlier test left. Each one can also run alone under its
own name. The tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Test
     - What it checks
     - Rules
   * - ``credit_starvation``
     - Sixty pages of DID 0x0044 and 0x0055 are filled, and 4,000 hits to
       them are sent back to back with ``fe_rsp_ready`` high and a read
       latency of 5 cycles. Among them, a request of DID 0x0022 (both
       stages) to a GVA with no guest mapping walks 5 reads and ends with
       status 2, and a second request for the page follows 15 requests
       later and attaches to the walk. 1,300 requests later a mapped page of
       the same domain walks 20 reads, with a second request attached in
       the same way. Every one of the four responses must be sampled while
       hits are still queued and within the bound below, and each fault
       record within four cycles of its time with an idle front end. The
       hits may lose at most 12 cycles of ``fe_req_ready``, two for each of
       the six passes of other sources (fill probe and write, two fault
       passes, two replays). Then ``fe_rsp_ready`` is held low with the
       front end idle. With five hits held, a fill write has the one free
       credit, and 400 cycles later STATUS must read no busy slot. With
       four held, the replay of a request attached to the fill has the
       last credit, and HITS must count it.
     - Specification 3.1, 3.2. Interface 3.2, 5.3.
   * - ``large_leaf_pat``
     - In DID 0x0011 and 0x0022 (both stages), a 2 MB and a 1 GB leaf in
       the guest stage and in the host stage, each with bit 12 (PAT) set and
       the address bits from 13 up to the page size zero. Three 4 KB pages
       inside each leaf must get status 0 and the host page of the
       requested 4 KB page, with no fault record. Leaves of the same eight
       kinds with one random bit from 13 up set, half of them also with
       PAT, must give status 4 in the guest stage and 5 in the host stage,
       with stage 0 or 1 and level field 1 (2 MB) or 2 (1 GB) in the
       response and in the fault record.
     - Specification 3.3, 3.4. Interface 4.5, 4.6.
   * - ``sweep_fill_race``
     - DID 0x0055 and 0x0088 (context 8) have both stages disabled, so a
       walk reads nothing and its fill follows the miss within a few
       cycles. Set S is drawn from 40 to 80. Four pages of one domain fill
       set S and are each seen to hit. A domain command for it is accepted
       at edge A, and a miss of the other domain in set S is presented at
       edge A + 5S + k, one trial for each k from -70 to 40, where 5S is
       the edge at which the sweep reaches set S with an idle front end.
       After the completion record the page is requested again and must be
       sampled within the hit bound of 5 cycles. The two domains swap roles
       in each trial, so set S again holds exactly four pages of the domain
       to be swept. All 111 presentation edges must be reached.
     - Specification 5. Interface 6.2.
   * - ``credit_order``
     - Five pages of DID 0x0055 are filled and ``fe_rsp_ready`` is held
       low. Five hits to them take five credits, a walk of DID 0x0044
       (guest stage, reads of 30 cycles) takes the last one for its fill
       write, and a request attached to that walk waits to replay. Nine
       more walks end 30 cycles later, and their fill writes wait as well.
       ``fe_rsp_ready`` is then high at one edge in every 12, so that
       credits return one at a time. The replay and the first of the nine
       fills must each be sampled by the ninth pulse. This is repeated three
       times, the pulses starting one cycle later each time. Then, with six
       hits holding every credit, a page of DID 0x0044 walks to set S (48 to
       79), which holds a page of DID 0x0033, and its fill write fails the
       credit test. A domain command for DID 0x0033 is accepted at edge A,
       and ``fe_rsp_ready`` rises at edge E = A + 5S + 4 and stays high
       under a stream of hits. Over the next 40 edges ``fe_req_ready`` may
       be low for at most three edges in a row.
     - Specification 3.1, 5. Interface 3.2.

The specification gives no cycle count for one read of a walk, so the bound
of ``credit_starvation`` is taken from the same walks with an idle front
end. They are sent first in DID 0x0011, whose walk caches pass through the
same states, so that each walk makes the same reads, and the test fails when
the read counts differ. Under the stream a response may then come later only
by the round-robin wait of each L1 pass that it needs, at most four cycles
each (Specification 3.1). A request attached to a walk is timed from the
walk's own response, when its slot is released. The bounds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Response
     - L1 passes after the walk
     - Bound
   * - Walk fault
     - fault pass
     - idle time + 4 cycles
   * - Request attached to the walk fault
     - replay, then fault pass of its own walk
     - idle time + 8 cycles
   * - Fill
     - probe and write
     - idle time + 8 cycles
   * - Request attached to the fill
     - replay
     - idle time + 4 cycles

In ``sweep_fill_race`` a hit is told from a walk by its latency alone. With
an idle front end and ``fe_rsp_ready`` high a hit is sampled at edge 5,
while a walk without reads takes 26 cycles. The walk-cache form of the same
race (a fill written in the check cycle of a walk-cache sweep) is not
tested.

The bounds of ``credit_order`` come from Specification 3.1. The response
queue shifts toward its head and has one entry per credit, so a pass granted
with the credit of pulse k is sampled at pulse k + 6, behind the five
responses granted before it. A waiting fill write or replay owns L1 within
four cycles of the third credit returned after it wanted L1, which gives
pulse 9. Which source a returned credit meets depends on the phase of the
round robin, and the three start times cover the three sources that want L1
there (fill, replay and front end). Pulses 12 cycles apart find the queue
full, since a pass granted within four cycles of a pulse is presented 5
cycles after its grant, before the next pulse.

In the sweep case nothing is owed from edge E, because the fill held by the
sweep does not count as waiting, so the front end waits at most three cycles
at a time. Had the sweep not held the fill at edge E, the fill would be owed
the credit returned there, would be granted by edge E + 3 and would be
sampled by edge E + 9, ahead of every hit accepted from edge E on. The test
fails as not reached when both hold. The offset of 4 edges was taken from a
scan of the even offsets from -16 to 16 on the current RTL with set 114, in
which the fill was held at offsets 2 to 8.

The tests were run by the simulator alone, at 1.111 ns, on the RTL of
release 1.7 and on the current RTL, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Test
     - Release 1.7
     - Current RTL
   * - ``credit_starvation``
     - Walk fault answered 1,312 cycles after acceptance, against a bound
       of 92. The fill answered after 2,522 cycles and after the stream.
       With the front end idle, STATUS reads 1 busy slot and the replay is
       not counted.
     - Passes. Walk fault 89 cycles (88 idle), fill 285 (287 idle), 6
       cycles of ``fe_req_ready`` lost.
   * - ``large_leaf_pat``
     - All 24 PAT pages fault, with status 4 and level field 1 or 2 in the
       guest stage and status 5 in the host stage.
     - Passes.
   * - ``sweep_fill_race``
     - 5 of 111 pages walk again, those presented 17 to 13 edges before
       A + 5S.
     - Passes.
   * - ``credit_order``
     - Passes.
     - Passes. Each replay sampled at pulse 7, the first fill at pulse 8,
       and ``fe_req_ready`` low for at most 2 edges in a row.

``credit_order`` was also run on the RTL of commit d2b76c1, in which one owed
flag served fills and replays together. It fails there twice. With the
pulses in the second phase the replay was sampled at pulse 16, after all
nine fills, so it was granted with the tenth credit. With the fill held by
the sweep, ``fe_req_ready`` stayed low for 7 edges in a row from edge E + 1
(8 when the test runs alone).

3. Checks in every run
======================

The checks below act in every run, alongside the checks of each test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - Each response carries the translation or fault of the reference model
       for its own access, with page and granted bits 0 when the status is
       not 0 and bits 63:48 zero
     - Interface 4.2, 4.5, 4.6
   * - Exactly one response per accepted request and one fault record per
       faulting walk, with equal status, stage and level
     - Interface 3.2, 4.4, 4.5
   * - A hit accepted while ``fe_rsp_ready`` stays high is sampled within
       5 cycles
     - Interface 3.2
   * - A completion record is offered only after every response accepted
       before its command
     - Interface 6.2
   * - ``fe_rsp_*``, ``evt_*`` and ``axi_ar*`` stay unchanged while stalled
     - Interface 3.1
   * - AR fields are fixed, lines are 64-byte aligned, and no ID has two
       reads outstanding
     - Interface 2.1, 3.5
   * - ``inv_cmd_ready`` is low in the cycle after a command is accepted
     - Interface 3.3
   * - Ready and valid outputs are low from the fourth edge of reset,
       ``axi_rready`` is high out of reset, and the ready outputs stay low
       until the clearing sweep ends and rise within 64 cycles after it
     - Interface 7.1 to 7.3
   * - ``ring_out_frame`` is low during a ring reset, no ring packet is cut,
       and no packet arrives without an access
     - Interface 3.6, 7.2
   * - No response or event for 50,000 cycles with work outstanding, and a
       time limit for each run
     - Every run ends

4. Results
==========

The figures below come from the run ``tests_function``, the sign-off command
with the groups lock, design, bench, coverage and mutants on the testbench of
this document. All 12 runs passed, and together they took 22.7 s of
simulation, against the 40 s allowed. These figures were taken before the
tests of section 2.1 joined the run with seed 8, and no sign-off run has
been made with them yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Bar
   * - Line coverage
     - 100% (1,235 of 1,235)
     - at least 90%
   * - Branch coverage
     - 99.8% (547 of 548)
     - at least 90%
   * - Mutants of all modules caught
     - 96.7% (29 of 30)
     - at least 85%
   * - Mutants of control logic caught
     - 100% (20 of 20)
     - at least 70%

The one branch not reached is the ``else`` at ``rtl/ptw_ring_node.sv`` line
167. One more mutant of the draw was proved equivalent and replaced. The
mutant not caught is survivor 13 of section 5.

The whole sign-off of the 1000 MHz grade in run r18 ran the same bench with
``clk`` at 1.000 ns and gave the same figures: lines 100% (1,235 of 1,235),
branches 99.8% (547 of 548), mutants 29 of 30 with survivor 13 left, and
control mutants 20 of 20. The workload run measured a lookup rate of 100%
and a longest hit latency of 5 cycles.

The whole sign-off of the compact derivative in run r21 ran the same bench
at 1.111 ns, with the gate-level runs on its own routed netlist, and gave
lines 100%, branches 99.8%, mutants 29 of 30 with survivor 13 left, control
mutants 100%, a lookup rate of 100% and a longest hit latency of 5 cycles.

5. Former survivors
===================

The whole sign-off of the base in run r04 left three mutants alive. They are
listed below, with the test that now catches each of the first two and the
reason why the third remains.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - No.
     - Change
     - Why the bench missed it
     - Test that catches it
   * - 93
     - Slot 12 treats every step as a read step, so its context and
       walk-cache lookups and its final step also wait for the last beat of
       its previous read and for room in the AR queue.
     - The memory returned the second beat of a line within a few cycles of
       the first, so the wait only delayed the walk in slot 12 and changed
       no outcome.
     - ``+test=axi_errors +seed=8``. The walk in slot 12 does not end while
       the second beat of its leaf line is withheld (Interface 3.5).
   * - 109
     - Bit 2 of the core half's hold counter reads as 0 when it is
       decremented, so the hold lasts 20 ``clk`` cycles instead of 40.
     - At 1.111 ns a hold of 20 cycles still outlasts the clearing of the
       ring half's request toggle for every pulse of 12 ns or more.
     - ``+test=reset_both +seed=7``. At 0.55 ns a pulse of 12 ns to 16 ns
       that falls just after a ring edge lets the core half leave reset while
       the old toggle is still high, and the last write is performed again
       (Specification 8.2 and 8.4).
   * - 13
     - The clock gate of context 11's guest root word takes the inverted
       clock, so a write to that word lands half a cycle early.
     - A walk of context 11 whose context is read in the cycle of the write
       sees the new root instead of the old one. Interface 6.1 leaves old or
       new free in that cycle, and in every other cycle the two agree.
     - None. It stays a survivor, because no check written from the
       interface can tell the two apart.

6. Revision eco1
================

Revision ``eco1`` attaches a miss to a walk of its 2 MB region (Specification
14.2). ``make eco1-source`` applies ``eco/eco1.patch`` to a copy of the RTL,
the testbench and the design description, and its bench keeps the twelve
base runs. The bench takes at most twelve runs, so the region tests share the
fourth run, ``+test=fill_race,region_merge +seed=4``, and follow the
fill-race test in it. Each region test can also run alone under its own
``+test`` argument, and ``region_merge`` runs them all in the order of the
table below. Every case walks a 2 MB region that no walk cache holds yet,
with no backpressure and a fixed read latency of 40 cycles, so that the step
a walk has reached is seen at the read port.

6.1 Region tests
----------------

The region tests are listed below. Integration refers to the Djembe-PTW
Integration Notes.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Test
     - What it checks
     - Rules
   * - ``region_level2``
     - A second request to the region of a walk, sent back to back after
       the walk's level 4, level 3 and level 2 guest reads (data not yet
       back), in a guest-only context and in a host-only context, starts its
       own walk. This is seen as the level 3 guest line read twice, or as its
       first host read before the first response. Sent once the level 2
       entry was checked, or after the first read of a walk that hit the
       guest walk cache, it waits. It then has no level 3 read of its own,
       and its level 1 read and its response follow the first response. The
       cases before and after level 2 are repeated with the first walk in
       each of the 24 slots (23 for the case before), the slots below it
       held by walks of an absent context whose fault records wait behind a
       held event port, and the walk's read ID is checked against the slot.
       A walk that ends in a 2 MB guest leaf at level 2, and one that ends
       in a 1 GB guest leaf at level 3, never count as past level 2. A
       request for another page behind the same leaf, sent after the leaf
       read and one more read, starts its own walk. This is checked in two
       forms, each with its own message: its level 4 guest read before the
       first response (first form, a known weakness, section 6.3), and its
       first read address before the first response (second form). That
       read is the first one after the request was sent whose ARID, the
       walk slot, is not the first walk's slot.
     - Specification 14.1, 14.2
   * - ``region_space``
     - After the first walk has passed level 2, requests of the same region
       under another PASID of the domain and under another domain walk at
       once (first read before the first response), while a request of the
       same address space waits.
     - Specification 14.2
   * - ``region_exact_first``
     - Two walks of one region, both past level 2, the lower slot with the
       longer walk. A request for the upper slot's page is answered after
       that walk and before the lower slot's walk ends, and its page is
       walked once.
     - Specification 3.2, 14.1, 14.2
   * - ``region_exact_window``
     - A walk of a fresh region hits the guest walk cache and so passes
       level 2 a few cycles after it takes its slot. Two misses to one new
       page of the region follow back to back, at each delay from 7 to 16
       cycles after the walk. Where the first miss walks in a slot of its
       own, the second one's exact match comes only from the compare with
       the allocation one stage ahead, and it must still be answered before
       the region walk, with the page walked once. The sweep must show
       exactly one change from own walk to region attach inside the window.
     - Specification 3.2, 14.2
   * - ``region_fault_order``
     - The attached request's own walk faults (guest level 1 entry not
       present), with the first walk clean and with it faulting too. Its
       response and its fault record come after the first response and
       after the first walk's fault record. One walk from the top. Both
       cases are then repeated with ``fe_rsp_ready`` held low from the
       second request on (``region_fault_held``). The first response must
       be offered at the port before the attached request's level 1 read
       and before any read with another ARID, and it must be sampled before
       the attached request's response once the port is released. The
       attached request's fault record must be sampled within 4,000 cycles
       while the port is held, and it must follow the first walk's record
       when that walk faults. Its order against the held first response is
       free and is only printed. The first slot is free from the edge at
       which its response is offered, so the replay can own L1 one edge
       later at the earliest. The attached request's level 1 read must
       therefore come at least one edge plus a walk start after that offer.
       The walk start is measured after each case, as the edges from
       acceptance to first read of a fresh request of the region, which
       walks from the guest walk cache (19 edges on the revision).
     - Specification 3.1, 3.2, 14.2, Interface 6.1, Integration 10
   * - ``region_fault_replay``
     - The first walk faults after level 2. The request attached by region
       is replayed, walks on its own from the guest walk cache and gets its
       translation after the fault response. A request attached exactly to
       the faulting walk walks again and gives a second fault record.
     - Specification 3.2, 14.2
   * - ``region_replay_walk``
     - The attached request waits on the lower of two region walks, which
       ends first. Its replay starts its own walk while the other walk still
       runs, so a replay never attaches by region.
     - Specification 14.2
   * - ``region_drain``
     - Four responses held at the port and the front end idle. After the
       first walk's response the attached request's replay finds no credit,
       and STATUS reads 0 busy slots before its walk has started. Its walk
       follows once the port is released.
     - Integration 10
   * - ``region_event_hold``
     - The event queue is filled and its port held. The region walk passes
       level 2 and faults at level 1, so it keeps its slot.
       Two read latencies later, misses to 24 other pages of the region and
       4 hits elsewhere are sent. All 28 must be answered within 4,000
       cycles while the port stays held, and the faulting walk must not be
       answered before the port is released.
     - Specification 6 (hazard 7), 14.2, Integration 10
   * - ``region_event_fault``
     - The event queue is filled and its port held. The region walk faults
       at level 1, and misses to 8 other pages of the region are sent as
       soon as it has passed level 2, so they attach to it before it ends.
       ``evt_ready`` is then held low for 4,000 cycles. While it is low, no
       read may be issued after the walk's level 1 read and none of the 9
       requests may be answered. Once it rises, the walk's fault record
       must be the fifth to leave, behind the four held ones, and its
       response (status 2) must follow the first of them. Each of the 8
       waiters must read its own level 1 entry once, after the rise, and be
       answered with status 0 after the faulting walk and within 500 cycles
       of the rise. The region is walked from the top once.
     - Specification 3.2, 6 (hazard 7), 14.2, Interface 3.4, 6.1
   * - ``region_stream``
     - Once the region walk has passed level 2, 24 misses to other pages of
       the region are sent back to back, followed by 8 hits.
       ``fe_req_ready`` must not stay low for more than 16 cycles in a row,
       and the last hit must be answered before the region walk's response.
     - Specification 6 (hazard 12), 14.2
   * - ``region_invalidate``
     - A request waits on the region walk when, after the walk's level 1
       read, the region's level 1 guest table is moved and a domain command
       is accepted. The waiting request is answered after the first response
       and gets the translation of the moved table, because its own walk
       starts after the command.
     - Specification 5, 14.2
   * - ``region_full``
     - Slots 0 to 21 are held as in ``region_level2`` and the region walk
       takes slot 22. Once it has passed level 2, 24 misses of the region
       fill the replay queue, partly as region waiters and partly parked for
       want of a slot, and hold ``fe_req_ready`` low for at least 80 cycles.
       Every request is answered through the two slots left, and every page
       is walked once.
     - Specification 3.2, 14.2
   * - ``region_reset``
     - A core reset of the minimum length while a request waits on the
       region walk, after the walk's level 1 read. Neither request is
       answered after the reset, and both pages sent again are walked and
       answered once each.
     - Specification 8.2, 14.2

The bound of 500 cycles in ``region_event_fault`` follows from the read
latency. A waiter's walk starts from the guest walk cache and makes at most
5 dependent reads, its level 1 guest entry and a final host walk of 4
(Specification 3.3), which take 200 cycles at 40 each. The other 300 cycles
cover the event drain, the fault pass and the release, 8 replays, the walk
starts and steps of 8 walks that share the read port, and 8 fills, which
the fill engine takes one at a time with a probe and a write pass each. On
the revision the last waiter is answered 392 cycles after the rise in
``+test=region_event_fault +seed=4`` and 379 to 401 cycles after it in
``+test=fill_race,region_merge`` with seeds 1 to 10. In the first of these
runs the faulting walk is answered 10 cycles after the rise, the first
waiter's level 1 read follows 41 cycles later, its read steps take 46 to
66 cycles, and the 8 responses leave 11 cycles apart.

The findings of the Djembe-PTW Design Review are covered as follows:
E1-1 by ``region_event_hold``, E1-2 by ``region_stream``, E1-3 by the
large-leaf cases of ``region_level2``, E1-4 by the last three tests, E1-8 by
``region_exact_first`` and ``region_exact_window``, E1-7 by
``region_event_fault``, E1-10 by the case of ``region_level2`` after a
guest walk-cache hit, and E1-13 by the held cases of
``region_fault_order``. Finding E1-7 stays open in the RTL, so
``region_event_fault`` checks the outcome that hazard 7 states for the
revision as it ships. The waiters are answered only after ``evt_ready``
rises, and not while it is low as the review's proposed test reads.

The checks of section 3 still act in every run of the revision, and so do
the base checks of each test, for example one walk per page in the
fill-race test, the read counts of Specification 3.3, the 5-cycle hit bound
and the invalidation order.

6.2 Runs against other RTL
--------------------------

Each RTL below was run with the revision's testbench as
``+test=region_merge +seed=13``, unless another run is named, before the
every-slot cases of ``region_level2`` were added. Four rows further down
were run alone with a later testbench, to see each E1-4 test fail. The row
of the revision as released in 1.0 and 1.1 was run with the tests of E1-1
to E1-3 as they stand in the bench, to see each of them fail on the RTL
that the revision had before it took the fixes. The row with the single
merge pick is a form of the revision with that pick and the lower-half flag
but without the exact-match flag ``exact_found_q``, run with the bench as it
stood then. The revision with only the fix of E1-3 taken out was run in a
scratch copy with the bench that has both forms of the large-leaf check, to
see the second form fail. The two rows after it let an attached request
walk before the first response has entered the response queue. They were
run in scratch copies with the bench that has the held cases of
``region_fault_order``, by the simulator under
``+test=region_fault_order +seed=4`` and
``+test=fill_race,region_merge +seed=4``. The second of them was run again
with the present bench, which has ``region_event_fault`` and the held check
against the release, and so were the six rows that follow, under
``+test=region_event_fault +seed=4`` as well. Each of those six RTL forms
changes only the ``slot_freed`` vector that the slot table gives the replay
queue, so its waiters are released at another time, while the slot itself
is still released after its pass. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - ``eco1`` patch before the fixes of E1-1 to E1-3
     - ``BENCH PASS``
   * - Base, without the region merge
     - ``BENCH FAIL``, 11 errors: ``region_level2`` at the steps that attach
       (3), ``region_space`` (1), ``region_fault_order`` (4),
       ``region_fault_replay`` (1), ``region_drain`` (2)
   * - ``eco1`` without the replay condition (the trial patch of run r05)
     - ``BENCH FAIL``, 1 error in ``region_replay_walk``
   * - ``eco1`` with the merge index taken from the region matches alone
     - ``BENCH FAIL``, 1 error in ``+test=region_exact_first +seed=13``,
       where the request waited on the lower slot
   * - Base, without the region merge
     - ``BENCH FAIL`` in ``+test=region_invalidate +seed=13`` and in
       ``+test=region_reset +seed=13``, 1 error each: the scenario is not
       reached, because the second page walks at once. ``BENCH PASS`` in
       ``+test=region_full +seed=13``, where parked requests fill the queue
   * - ``eco1`` with the guest walk cache left out of invalidations
     - ``BENCH FAIL`` in ``+test=region_invalidate +seed=13``, 1 error: the
       waiting request got the translation of the old table
   * - ``eco1`` with the replay queue kept through every core reset after
       the first
     - ``BENCH FAIL`` in ``+test=region_reset +seed=13``, 1 error: a
       response after the reset for a request accepted before it
   * - ``eco1`` with replay-queue entry 15 never replayed
     - ``BENCH FAIL`` in ``+test=region_full +seed=13``, 3 errors: 23 of 24
       requests answered, one page never walked, the block not idle
   * - ``eco1`` as released in 1.0 and 1.1, before the fixes of E1-1 to
       E1-3
     - ``BENCH FAIL`` in ``+test=region_event_hold +seed=13``: 0 of 28
       requests answered within 4,000 cycles while the faulting walk holds
       its slot. ``BENCH FAIL`` in ``+test=region_stream +seed=13``:
       ``fe_req_ready`` low for 424 cycles in a row, against at most 16,
       and the last hit answered 40 cycles after the region walk's
       response. ``BENCH FAIL`` in ``+test=region_level2 +seed=13``: the
       second walk's level 4 guest read 27 cycles after the first response,
       at both leaf levels. In ``+test=fill_race,region_merge +seed=4`` the
       three give 5 errors of the same kinds, and the tests of E1-4 pass.
   * - ``eco1`` with the single merge pick and no priority for exact matches
     - ``BENCH FAIL``, 1 error in ``region_exact_first``: the request for the
       upper slot's page waited on the lower slot and was answered 7 cycles
       after that slot's walk (edge 89,696 against 89,689). The same error
       in ``+test=fill_race,region_merge +seed=4`` and alone in
       ``+test=region_exact_first +seed=13``. Every other region test
       passes, those of E1-1 to E1-3 included.
   * - ``eco1`` with the ahead region term of ``exact_found_q`` held at 0
       (mutant 21 of the draw), and with the ahead page term held at 0
     - ``BENCH FAIL``, 1 error in ``+test=region_exact_window +seed=4`` and
       in ``+test=fill_race,region_merge +seed=4``, for each: at a delay of
       12 cycles the page walked in a slot of its own, but its second miss
       waited on the region walk and was answered 7 cycles after it.
   * - ``eco1`` without the fix of E1-3 (``level2_mark = reached_level2``
       in the walker, so a guest leaf marks the slot past level 2), run
       with the bench that has both forms of the large-leaf check
     - ``BENCH FAIL: 4 errors`` in ``+test=region_level2 +seed=1``: both
       forms fail at both leaf levels. The second request attaches, its
       level 4 guest read comes 27 cycles after the first response, and no
       read with an ARID other than the first walk's slot comes before that
       response (its walk then runs in slot 0 too).
   * - ``eco1`` with each replay-queue entry marked released when it is
       written (``released_q`` loaded with 1), so a region waiter is
       replayed at once
     - ``BENCH FAIL: 10 errors`` in ``+test=region_fault_order +seed=4``,
       6 of them in the held cases. In case 0 the attached request is
       answered at edge 10,612, before the first request at 10,623, its
       level 1 read comes at 10,557 while the first response has not been
       offered, a read with ARID 1 comes at 10,214 beside the first walk's
       slot 0, and the region is walked twice from the top. In case 2 the
       read with ARID 1 comes at 11,213, before the first response is
       offered at 11,424, and the region is walked twice from the top. The
       other 4 errors are in the cases without the hold. In
       ``+test=fill_race,region_merge +seed=4`` the bench stops after 25
       errors in ``region_level2``.
   * - ``eco1`` with each slot released at the end of its walk
       (``slot_freed`` taken from ``finished_q``), before its write pass
     - ``BENCH PASS`` in ``+test=region_fault_order +seed=4``. The attached
       request's level 1 read comes 10 cycles after the first response is
       offered (edge 10,560 against 10,550), against 21 cycles on the
       revision, so the held cases do not see the early release (section
       6.3). ``BENCH FAIL: 1 errors`` in
       ``+test=fill_race,region_merge +seed=4``: no response or event for
       50,000 cycles, with 69 requests of the fill-race test outstanding.
       With the present bench, ``BENCH FAIL: 2 errors`` in
       ``+test=region_fault_order +seed=4``: the attached request's level 1
       read comes 10 edges after the first response is offered in case 0
       and 12 edges after it in case 2, against at least 20.
       ``BENCH FAIL: 19 errors`` in ``+test=region_event_fault +seed=4``:
       40 reads and all 8 waiters answered while ``evt_ready`` is low, and
       the faulting walk never answered.
   * - ``eco1`` with the waiters of a faulting walk released when the walk
       ends (``finished_q && fault``), before its record is queued
     - ``BENCH FAIL: stopped after 25 errors`` in
       ``+test=region_event_fault +seed=4``. The first lines are
       ``40 reads while evt_ready was low (rises at 12584), the first of
       line 010080a140 with ID 1 at edge 8669`` and ``waiter 190bc222dc5b
       answered at edge 8933 while evt_ready was low``, followed by each
       waiter's level 1 read before the rise. The same errors in
       ``+test=fill_race,region_merge +seed=4``, after one in held case 2
       of ``region_fault_order`` (level 1 read 12 edges after the offer).
   * - ``eco1`` with the waiters of a faulting walk never released
       (``slot_freed`` cleared for a faulted slot)
     - ``BENCH FAIL: 17 errors`` in ``+test=region_event_fault +seed=4``:
       ``waiter 190bc222dc5b answered at edge -1 with status 15, expected
       status 0 within 500 cycles after evt_ready rose at 12584`` and
       ``read its level 1 entry 0 times`` for each of the 8 waiters, then
       no response or event for 50,000 cycles. In
       ``+test=fill_race,region_merge +seed=4`` the fill-race test already
       stops with no response or event for 50,000 cycles.
   * - ``eco1`` with the waiters released once the slot's pass is accepted
       by the fill engine (``in_pass_q``)
     - ``BENCH FAIL: 2 errors`` in ``+test=region_fault_order +seed=4``:
       the attached request's level 1 read comes 11 edges after the first
       response is offered in case 0 (10 cycles early) and 16 edges after it
       in case 2 (5 cycles early). ``BENCH FAIL: 4 errors`` in
       ``+test=fill_race,region_merge +seed=4``, the same two and two in
       ``region_drain``. ``region_event_fault`` passes.
   * - ``eco1`` with the waiters released once a faulting slot's record is
       queued, or when a clean walk ends, before the pass
     - ``BENCH FAIL: 2 errors`` in ``+test=region_fault_order +seed=4``:
       level 1 reads 10 and 15 edges after the offers (11 and 6 cycles
       early). ``BENCH FAIL: 4 errors`` in
       ``+test=fill_race,region_merge +seed=4``, the same two and two in
       ``region_drain``. ``region_event_fault`` passes.
   * - ``eco1`` with the waiters released at the end of every walk
       (``finished_q``), the slot kept until its pass
     - ``BENCH FAIL: 2 errors`` in ``+test=region_fault_order +seed=4``
       (10 and 12 edges after the offers). ``BENCH FAIL: stopped after 25
       errors`` in ``+test=fill_race,region_merge +seed=4``: the two
       above, two in ``region_drain`` and the errors of
       ``region_event_fault``.
   * - ``eco1`` with the waiters released in the cycle that the pass is at
       L3 (``pass_onehot``), one cycle early
     - ``BENCH PASS`` in ``+test=region_fault_order +seed=4``,
       ``+test=region_event_fault +seed=4`` and
       ``+test=fill_race,region_merge +seed=4``. The level 1 read comes 20
       edges after the offer, the least that the check allows (section
       6.3).

The time-out of the held cases was seen once in a scratch copy of the bench
that also holds ``evt_ready`` low while ``fe_rsp_ready`` is held. On the
revision it gave ``BENCH FAIL: 2 errors`` in
``+test=region_fault_order +seed=4``, one for each case, with the message
that no fault record of the attached request was sampled within 4,000
cycles.

6.3 Results
-----------

The figures below come from the release run r15, the sign-off command with
every group on the revision's patched sources of commit 735fb11. All 12
runs passed, and together they took 26.3 s of simulation, against the 40 s
allowed. The workload run measured a lookup rate of 100% and a longest hit
latency of 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Bar
   * - Line coverage
     - 100% (1,250 of 1,250)
     - at least 90%
   * - Branch coverage
     - 99.8% (557 of 558)
     - at least 90%
   * - Mutants of all modules caught
     - 96.7% (29 of 30)
     - at least 85%
   * - Mutants of control logic caught
     - 100% (20 of 20)
     - at least 70%

The one branch not reached is the ``else`` at ``rtl/ptw_ring_node.sv`` line
167, as in the base. One more mutant of the draw was proved equivalent and
replaced.

In a function run of the revision before ``region_exact_window`` was
written, mutant 21, the ahead region term of ``exact_found_q`` held at 0,
survived, and that test was written for it (section 6.2). In the revision's
first function run, three mutants in the new logic survived. They were an
index step of the region encoder inverted (22), slot 4's level signal not
cleared at allocation (102) and slot 19's level signal inverted in the
walker step (104). The every-slot cases of
``region_level2`` were written for them, and in ``function_eco1_tests`` the
run ``+test=fill_race,region_merge +seed=4`` catches all three.

The mutant not caught is listed below. It stays in as a miss.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - Change
     - Why no test catches it
   * - 13
     - The clock gate of context 11's guest root word takes the inverted
       clock, so a write to that word lands half a cycle early.
     - It changes only which value a walk reads from a context written in
       the same cycle, which Interface 6.1 leaves free, so no bench from the
       ports can see it (section 5).

Two weaknesses of checks are known. For the first, the large-leaf case of
``region_level2`` checks in two forms, each with its own message.
The first form times the second walk by its level-4 guest read, and that
read waits for a host walk of the guest root's table address whenever the
host walk cache has lost that entry. The read then comes 14 cycles after the
first response although the second walk started at once (its first read 25
cycles after its acceptance, as for the first walk), and the check fails.
Traces show the same edges with the first form of the fix, which dropped the
level signal at a guest leaf. This form stays in the bench unchanged, and
its failure stays listed here as a miss. The second form times the walk
itself, by its first read address on the AXI port, whatever line it reads.
The bench takes that read to be the first one after the request was sent
whose ARID is not the first walk's slot. The AR channel carries the issuing
walk slot as ARID (Interface 3.5), and nothing else is in flight. The slot
allocation itself shows at no port, and the line of that first read is no
mark either, since it can be a host table line that the first walk reads
too. The second form must come before the first response. A request that
attached to the first walk or waited on its slot would issue no read with
another ARID before that response, and on the revision without the fix of
E1-3 the second form fails (section 6.2).

The figures below come from RTL simulations of the bench on the sources
that ``make eco1-source`` gives at release 1.9 (the RTL of release 1.8),
each run as sign-off runs it (``+test=T +seed=N +period_ns=1.111``), for
seeds 1 to 10 of each run below. The seeds that fail each form are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Run
     - Seeds
     - First form (level-4 guest read)
     - Second form (first read, by ARID)
   * - ``+test=region_level2``
     - 1 to 10
     - passes
     - passes
   * - ``+test=fill_race,region_merge``
     - 1 to 5, 7 to 10
     - passes
     - passes
   * - ``+test=fill_race,region_merge``
     - 6
     - fails at the 2 MB leaf, 14 cycles after the first response; passes
       at the 1 GB leaf
     - passes at both leaves, 170 cycles before the first response

The passing cases see the second walk's level-4 guest read 169 or 170
cycles before the first response in both forms. In the traces of this failure (made on an earlier release's sources, where
seeds 2, 3, 6, 7 and 9 failed) the first walk's first read is its level-4 guest read,
25 cycles after its acceptance, so the host walk cache still holds the guest
root's table address when that walk starts. When the second request is
accepted about 550 cycles later, only the first walk has run in between, and
its own host walk-cache fills (two ways a set) have replaced that entry. The
second walk starts 25 cycles after its acceptance, with ARID 1 against the
first walk's 0, but its first four reads are the host walk of the guest
root's table address, levels 4 to 1, 46 cycles apart. Its level-4 guest read
comes after them, 184 cycles after its first read. With ``+test=region_level2``
alone, and at the 1 GB leaf, no such replacement happens: the second walk's
first read is its level-4 guest read, and both forms see it 170 cycles before
the first response. The fill-race test run before the region tests leaves
other entries in the host walk cache, and which seeds fail depends on where
the seed puts the pages and on the walks of the fill-race test before them;
seed 6 fails with the level-4 guest read at edge 39468, 14 cycles after the
first response at edge 39454 and 184 cycles after the second walk's first
read.

The second weakness is in the held cases of ``region_fault_order``. They
time the attached request's walk by its reads, and they now also require its
level 1 read to come at least one edge plus a walk start after the first
response is offered (section 6.1). On the revision the read comes 21 edges
after the offer and the walk start is 19 edges, so the check has one cycle of
margin. That cycle is the replay queue's registered pick, which the
specification does not state, so a release one cycle early, in the cycle
that the pass is at L3, still passes (section 6.2). A release two cycles
early would fail by the same count, but no such form was run. The forms in
section 6.2 that release 5 to 11 cycles early fail, and so does the form
that releases each slot at the end of its walk, which passed the held cases
before. The function run ``make function-eco1`` on the sources of
``make eco1-source`` passed with the figures of the table above (bench 16 of
16, 18.0 s of simulation, the fourth run 1.6 s), and its fourth run printed
the lines below.

.. code-block:: text

   region fault held: case 0, first response offered at edge 128456 and sampled at 128526, first fault record at -1, attached request's level 1 read at 128477, its fault record at 128524 and its response at 128532
   region fault held: case 0, fresh walk of the region accepted at edge 128534, first read 19 edges later (line 0100bb8280), so the attached request's level 1 read may come from edge 128476
   region fault held: case 0, attached request's fault record sampled 2 cycles before the held first response
   region fault held: case 2, first response offered at edge 129594 and sampled at 129664, first fault record at 129586, attached request's level 1 read at 129615, its fault record at 129662 and its response at 129670
   region fault held: case 2, fresh walk of the region accepted at edge 129672, first read 19 edges later (line 0100bbe280), so the attached request's level 1 read may come from edge 129614
   region fault held: case 2, attached request's fault record sampled 2 cycles before the held first response
   region event fault: evt_ready rose at edge 142225, walk's record at 142229 and response at 142235, last of 8 waiters answered at 142605, 380 cycles after the rise

6.4 Region merges in the core reset run
---------------------------------------

The trial patch of run r05, with the second encoder and without the replay
condition, gave 3,329 region merges in ``+test=core_reset +seed=5``. To
explain them, that run was repeated at 1.111 ns with an analysis monitor
bound into the design, which is not part of the project. The monitor counted
the merges taken by region match alone, recorded the L3 pass of each, and
followed every request so merged up to its response. The trial patch gave
the same 3,329 merges with the base testbench and with the revision's
testbench, which leaves this test unchanged. The counts are compared with
those of the ``eco1`` patch below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Trial patch
     - ``eco1`` patch
   * - Region merges
     - 3,329
     - 653
   * - of front-end lookups
     - 7
     - 653
   * - of replays
     - 3,322
     - 0
   * - Requests merged
     - 413
     - 653
   * - Merges in the region of the every-set pages
     - 3,315
     - 648
   * - Mean wait from the first merge to the response
     - 808 cycles
     - 613 cycles
   * - Longest wait
     - 2,027 cycles
     - 1,418 cycles
   * - End of the run (base 127 us)
     - 134 us
     - 127 us

Nearly all merges fell in one region (DID 0x0011, PASID 0x00100,
GVA[47:21] 0x0c9a7c0), which holds the 256 pages, one for each set, that the
test requests back to back after each core reset. Such a burst fills all 24
slots before any walk passes guest level 2. The next misses park until a
slot is free, and the replay queue then holds the front end off. Under the
trial patch each parked request that was replayed found another walk of the
region past level 2 and attached to it, and after that walk it was replayed
and attached again. Of the 413 requests, 357 were merged 7 times or more,
one of them 22 times.

None of the merges changed an outcome. All 413 requests were answered with
status 0 and the reference model's translation, and the scoreboard took no
earlier view of memory. Between each request's first region merge and its
response there was no page-table change, no context write, no accepted
invalidation and no core reset, so a walk started at once, as in the base,
would have read the same entries. No region merge went to a slot whose walk
had already faulted, and no merged request was dropped by a core reset. Only
the order and the latency changed.

The chained merges differ from Specification 14.2, under which the attached
request starts its own walk after the first one. The ``eco1`` patch
therefore lets only a front-end lookup attach by region, and
``region_replay_walk`` checks it (the trial patch fails it). With the patch
every merged request was merged once and answered with status 0, and no
change fell in its window. The other eleven base runs have 0 to 13 region
merges each with the patch. In one of them (``+test=random +seed=10``) an
invalidation was accepted between a request's region merge and its response,
with no table change, and the request got its translation.

7. Revision eco2
================

Revision ``eco2`` sets a no-fill flag on each walk in flight when an
invalidation is accepted (Specification 14.3). ``make eco2-source`` applies
``eco/eco2.patch`` to a copy of the RTL, the testbench and the design
description. The revision's bench keeps the twelve base runs but
``+test=invalidate +seed=12``, whose place ``+test=no_fill +seed=12`` takes.

7.1 No-fill run
---------------

``+test=no_fill +seed=12`` runs the parts listed below. Each part sends each
page once, so that every request owns its walk, and the scoreboard then
requires a pending request to be answered before the completion record is
offered when it was accepted at least three edges before the command, the
allocation edge of Specification 14.3. A miss accepted one or two edges
before the command allocates its slot after acceptance and is not flagged,
so the record need not wait for it (review finding E2-1). A certain hit
pending at acceptance must be answered first, as in the base. Window trials
with requests attached to a walk, the attached part and the faults part lift
the rule while they run, and the window trials and the faults part check the
order themselves.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Part
     - What it checks
     - Rules
   * - window
     - A command of another domain (DID 0x0055) around the allocation and
       the TLB write of a guest-only walk, at a read latency of 3 cycles, in
       one trial per command: 0 to 7 edges after the request's acceptance,
       and every edge from W - 6 to W + 3. Since the command's sweep takes
       turns at L1 with the fill and the write moves by a cycle from walk to
       walk, each trial is timed from the walk's level 1 read and corrects
       the delay by the offset it measured. A command at W - 5 gives the
       sweep's first pass L1 at W - 3, which hands the next turn to the
       front end in the write's only arbitration cycle, so with an idle
       front end the write moves one edge later. That edge is reached with
       16 requests attached to the walk, whose full replay queue takes the
       front end out of the turns. W, W + 1 and W + 2 are then reached again
       with one request attached. The walk must fill exactly when the
       command is accepted before edge 3, or at the TLB write or later, which
       is seen as a hit or a new walk on the next lookup. The response of a
       flagged walk must come before the completion record. With requests
       attached, the page must be walked twice when nothing was filled and
       once otherwise, and from W to W + 2 every response of the page must
       come before the completion record. The part fails when the edge
       before the allocation, the allocation edge or an edge from W - 6 to
       W + 3 is not reached, or W to W + 2 with one request attached.
     - Specification 14.3 (flag set and clear edges, outcome table,
       attached requests), review findings E2-2 and E2-5
   * - long walk
     - A command of another domain 1, 2 and 3 edges after a miss, at a read
       latency of 800 cycles, so that the walk (3,265 to 3,267 cycles from
       request to response) outlasts the sweep (1,285 cycles from command to
       completion record). After the commands 1 and 2 edges after the
       request the completion record must come before the walk's response,
       and the page must hit afterwards. After the command 3 edges after it
       the completion record must follow the response, and the page walks
       again.
     - Specification 14.3 (flag from the allocation edge), review finding
       E2-1
   * - walk cache
     - A walk's level 2 guest entry is changed just after the walk has read
       it, and a command of the walk's domain follows at twelve successive
       delays. The page and a page of the same 2 MB region (guest walk cache
       set 0) must then return the new translation. Then an entry of the
       scope in the last set (255) must be cleared by the sweep, so its page
       walks again with 4 reads.
     - Specification 5, 14.3 (walk-cache fill dropped when the sweeps
       start), Interface 6.2 without exception
   * - in flight
     - A nested walk inside the scope reads its level 2 guest entry, the
       entry changes, four walks of other domains start, and the command
       follows. After the completion, a region neighbour of the nested walk
       outside the scope takes 24 reads and those of the guest-only walks 4
       (no walk-cache fill). The neighbour inside the scope hits no guest
       walk-cache entry and gets the new translation, and every walked page
       walks again.
     - Interface 6.2 (walk in flight at acceptance), Specification 14.3
       (completion waits for flagged responses)
   * - attached
     - Three pages with four requests each, the command 5 cycles after the
       last acceptance. Every page's level 1 line is read exactly twice, and
       the page hits afterwards.
     - Interface 6.1 (request attached to a flagged walk), Specification
       14.3
   * - faults
     - Six walks of a nested context whose guest entries are absent at
       levels 4 to 1 or carry reserved bits at levels 4 and 3, at a read
       latency of 100 cycles, and a second request attached to the level 1
       walk, which ends last. A command follows 5 cycles after the last
       acceptance, with ``evt_ready`` held low for 3,000 cycles. The records
       on ``evt_*`` after the command must be the six fault records in any
       order, then the completion record, then the fault record of the
       attached request's own walk, which starts at the last release and
       reads memory again. The six responses must come before the
       completion record.
     - Interface 3.4, 6.2, Specification 14.3 (fault records of flagged
       walks), review finding E2-4
   * - back to back
     - Two commands queued together. Walks started before the first, and
       walks started after it that are still in flight when the second is
       accepted, must all walk again. The second group must be flagged by the
       second command.
     - Specification 14.3 (command right after a completion)
   * - backpressure
     - Four walks at a read latency of 400 cycles end after the TLB sweep,
       with ``fe_rsp_ready`` held low. STATUS must show no busy slot and the
       command active, and no completion may be offered until the held
       responses are sampled.
     - Specification 14.3 (flagged response marked at L3), 15.4 (case 5)
   * - counters
     - LOOKUPS and FAULTS against the scoreboard, walks within misses.
     - Interface 5.3
   * - reset
     - A core reset with six flagged walks and the command pending.
       Afterwards every page walks once and then hits, and a new command
       flags the walks in flight again.
     - Specification 8.2, 14.3

7.2 Base runs under the revision's reference
--------------------------------------------

The scoreboard of the revision predicts ``eco2`` in every run, with the
changes below.

* Every completion retires the covered table changes made before its
  command's acceptance, not only a completion after drained walks, so an old
  translation after any completion is an error (Interface 6.2).
* A response to a request that was pending at some command's acceptance does
  not make its page a certain hit, because its walk may have been flagged.
* The event fairness check of ``+test=backpressure`` sends its faults after
  the command is accepted, so that they are not flagged and the completion
  may follow at most one waiting fault (Interface 3.4).

``+test=backpressure`` also gains one check. With ``axi_arready`` held low
and the AR queue full behind twelve walks, two walks with both stages
disabled, in slots 12 and 16, must both be answered within 400 cycles
(Interface 3.5). It was written for two mutants that survived the
revision's draw, a slot-12 read-step term stuck at 1 in the walker and bit 4
of the completion index stuck at 0 in the slot table's guard. Both fail it
in a separate simulator build, and the ``eco2`` RTL passes it.

7.3 Runs against RTL with one part of the change removed
--------------------------------------------------------

The revision's bench, with the long walk and faults parts and the window
part as described in section 7.1, was run in a separate simulator build on
the base RTL and on seven copies of the ``eco2`` RTL, each with one part of
the change removed or moved. ``+test=no_fill +seed=12`` failed on every one
of them, with the first error and the failing parts listed below.
``+test=invalidate +seed=2``, ``+test=random +seed=10`` and ``+seed=11``,
``+test=backpressure +seed=3`` and ``+test=workload +seed=9`` passed on all
of them.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - RTL
     - First error of ``+test=no_fill``
     - Parts that fail
   * - Base
     - window: command 3 edges after acceptance, lookup afterwards a hit
       instead of a walk
     - all but counters
   * - Flag not set at allocation
     - window: the same trial
     - window, long walk
   * - Walk-cache fill not dropped
     - walk cache: old translation after completion
     - walk cache
   * - Flagged response not marked
     - backpressure: completion offered before the held responses
     - backpressure
   * - Walker fills not gated
     - walk cache: old translation after completion
     - walk cache, in flight
   * - Completion not held
     - long walk: completion offered before the response of the walk
       accepted 3 edges before the command
     - long walk, faults, back to back, backpressure
   * - TLB write not gated
     - window: lookup a hit instead of a walk
     - window, long walk, in flight, attached, back to back, backpressure,
       reset
   * - Flag also taken from a command in its accepting cycle
     - window: command at W, lookup afterwards a walk instead of a hit
     - window (W alone and with one request attached)

Without the completion wait the faults part sees four fault records, then
the completion record, then the other two, and two responses of flagged
walks after the completion record.

Two copies of the bench were run on the ``eco2`` RTL to see the new checks
fail once. With the previous completion rule, which judged every request
accepted before the command, the long walk part fails at the commands 1 and
2 edges after the request, whose unflagged walks are answered after the
completion record as Specification 14.3 allows. Without the trials with a
full replay queue, the window part fails because no command lands at W - 5.

7.4 Results
-----------

The figures below come from the run ``function_eco2_tests``, the sign-off
command with the groups lock, design, bench, coverage and mutants on the
revision's sources patched with the testbench of section 7.1. The RTL part of
that patch is byte for byte that of ``eco/eco2.patch``. All 12 runs passed,
and together they took 20.7 s of simulation, against 23.3 s in
``function_eco2`` before the long walk and faults parts were added. The
figure moves with the machine's load, and a second run of the bench group
alone (``bench_eco2_tests``) took 27.5 s. The no-fill run simulates 141 us,
against 111 us before. The workload run measured a lookup rate of 100% and a
longest hit latency of 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Bar
   * - Line coverage
     - 100% (1,242 of 1,242)
     - at least 90%
   * - Branch coverage
     - 99.8% (550 of 551)
     - at least 90%
   * - Mutants of all modules caught
     - 96.7% (29 of 30)
     - at least 85%
   * - Mutants of control logic caught
     - 100% (20 of 20)
     - at least 70%

The one branch not reached is the ``else`` at ``rtl/ptw_ring_node.sv`` line
167, as in the base. One more mutant of the draw was proved equivalent and
replaced. Of the two mutants behind the check of section 7.2, the read-step
term (93) is caught by ``+test=axi_errors +seed=8`` and the completion index
(109) by ``+test=backpressure +seed=3``. No mutant of the draw falls in the
no-fill logic, and the RTL copies of section 7.3 stand in for that.

The mutant not caught is survivor 13, the same as in the base and in
``eco1``. It stays in as a miss for the reason given in section 6.3.
