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

A run is chosen by ``+test`` and seeded by ``+seed``. The sign-off appends
``+period_ns=1.111``, so ``clk`` runs at 1.111 ns and ``ring_clk`` at 10 ns
with a random phase. Only the resets at the fastest ``clk`` in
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
   * - ``+test=axi_errors +seed=8``
     - Walks of several address spaces in step from empty walk caches. Bus
       errors on the beat that holds the entry and on the other beat, with
       interleaved beats. One walk in every slot whose leaf entry lies in
       beat 0, all ending while the second beats are withheld.
     - Specification 3.3, 3.4. Interface 3.5. Hazard 6.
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
simulation, against the 40 s allowed.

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
