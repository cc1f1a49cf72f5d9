.. ----------------------------------------------------------------------------
.. r33_release_1_8.rst : release 1.8, three RTL mends and a new layout
.. ----------------------------------------------------------------------------

==================================================
r33 Release 1.8, three RTL mends and a new layout
==================================================

1. Defects and tests
====================

Release 1.7's RTL had three defects that show at the ports. Each was mended
at its cause, and each has a test that fails on release 1.7's RTL (commit
8a38253) and passes on release 1.8's. The three tests and ``credit_order``
run after ``axi_errors`` in the seed-8 bench run of every configuration,
since the sign-off takes at most twelve runs and all twelve were in use.

* L1 credits. A fill write, fault pass or replay wanted L1 only with a
  credit held at the start of the cycle, while the front end also took the
  credits returned at the same edge. Under back-to-back hits with
  ``fe_rsp_ready`` high the front end took every credit as it came back.
  Now every pass that makes a response takes the credit test at its grant,
  counting same-edge returns, and a fill or replay that fails it is owed
  the next credit.
* Large leaves. The checker tested bits 20:12 of a 2 MB leaf and 29:12 of a
  1 GB leaf, so a leaf with PAT (bit 12) set faulted. It now tests 20:13
  and 29:13 in both stages.
* Sweep against fill. A TLB fill write could take L1 between the sweep's
  read and write of its set, and the write cleared the fill's entry. The
  fill write now waits for the sweep's write of its set, and a walk-cache
  fill write does not take the port in the sweep's check cycle of its set.

The lines below are from the bench on release 1.7's RTL with release 1.8's
testbench, seed 8 (RTL simulation)::

    STARVE walk fault: 1312 cycles under hits, 88 idle, bound 92, reads 5 and 5
    ERROR 14479000 ps: walk fault under hits: response 1312 cycles after acceptance, 88 with an idle front end, over the bound of 92
    STARVE fill: 2522 cycles under hits, 289 idle, bound 297, reads 21 and 20
    ERROR 8607000 ps: guest 2 MB leaf with PAT page 197c9f57eab9 of did 0011: response status 4, expected 0
    ERROR 91985000 ps: page 004903044000 of did 0055 presented -17 edges from A + 5 S (set 68) while did 0088 was swept: next request walked, response 26 cycles after acceptance
    SWEEP set 68: misses presented at 111 offsets and accepted at 89, 5 pages walked again

All 24 pages with PAT set faulted (status 4 in the guest stage, 5 in the
host stage), and 5 of 111 sweep placements walked again. On release 1.8's
RTL the same runs print::

    STARVE stream of 4004 requests from edge 8990: 4008 cycles, 6 with fe_req_ready low
    STARVE walk fault: 89 cycles under hits, 88 idle, bound 92, reads 5 and 5
    STARVE fill: 284 cycles under hits, 289 idle, bound 297, reads 20 and 20
    SWEEP set 68: misses presented at 111 offsets and accepted at 89, 0 pages walked again
    BENCH PASS

2. Review of the credit rule
============================

The first form of the owed credit (commit d2b76c1) was one flag for fill
and replay together. A review of the mended plan (design review, section 7)
found that a front end that lets one response go at a time can give every
credit to a fill write while a replay fails at its turn right after the
fill's (DR-36), that a fill write held by the sweep kept the flag set and
refused the front end for about 8 cycles after ``fe_rsp_ready`` rose
(DR-37), and that a lapse of the registered replay pick cleared the flag
(DR-38). Commit 5a07765 owes the credit to the first source that fails,
counts a fill write as waiting only while the sweep does not hold it, and
takes the replay's waiting from any eligible entry. The test
``credit_order`` fails on commit d2b76c1::

    ERROR 249559000 ps: replay of page 1911f5e1eb7a waiting with 9 fill writes, phase 1: response sampled at pulse 16, so granted with credit 10, expected by credit 3 (pulse 9)
    ERROR 251782000 ps: fill held by the sweep in set 68: fe_req_ready low for 7 edges in a row from edge 225479 with fe_rsp_ready high from edge 225478, expected at most 3

On commit 5a07765 the replay takes the first credit, the first fill the
second, and ``fe_req_ready`` is low for at most 2 edges. The pipeline
model follows the same rule, and its monitors, which count the edges with
a credit while a source waits, fail on the single flag after 28 edges.
DR-38 is reached by no test and not by the model.

3. Layout
=========

The mended RTL changed every netlist, so all five layouts were made again
by the flow, from synthesis for the base and the grade, and the revisions
were made again on the new base from their patches. Four causes were found
on the way and fixed in the flow.

* Outline. The floorplan derived its core from the netlist, which grew to
  6,951.5 um2 of cells, so the base's die came out at 259.092 x 172.800 um
  (44,771 um2, against the outline limit of 44,746 um2)::

      FAIL  goals        3 of 4 items passed, 0 s
              fail die_area_um2/max: 44771 (at most 44746)

  The core is now the one fixed at RTL freeze in every configuration, and
  only the starting utilization follows from the netlist (46.03%).
* Copied clock gate. The base's clock repair copied the clock gate of slot
  0's request bank, whose enable ``eco1`` changes. The revision's edit was
  made with the copy after its edit script learned to compare the copy with
  its original, but the proof of the routed revision against its RTL ran
  out of its budget::

      Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1395 s

  The base's clock gates now take a buffer beside them where no size of
  the gate meets the slew target, and only the grade copies gates.
* Setup after the clock repair. On the fixed outline the placed base had a
  leaf net at 153.9 ps of slew. Repairing it clocked the AXI R data
  registers about 50 ps earlier, and two delay cells that the hold repair
  behind the tree had put on each of their D pins left setup at -17.4 ps
  (``axi_rvalid`` to ``u_axi_read.r_data_q[166]``, 193 ps in the two cells,
  83.6 ps of hold slack at FF). The clock repair now removes a delay cell
  on a path that misses setup where its output's hold slack less its own
  delay at FF stays above 5 ps. On that layout it removed 12 and took
  setup to +38.0 ps. On the released base it finds none to remove.
* Revision setup. ``eco1``'s new register ``u_slot_table.exact_found_q``
  ends the base's compare tree from ``u_lookup.l2_request_q``, which the
  base drives with ``INVx1`` and ``BUFx2`` cells at up to 158 ps of slew,
  and the revision ended at -53.5 ps with every base cell held but for
  threshold swaps. The revision layout now frees the base cells on the
  paths within 20 ps of a miss for sizing, and a cell that moves counts as
  moved and is named in the frozen table.

4. Record check
===============

``make signoff`` used to record the figures of ``eco1``, ``eco2``, the
grade and the derivative just before their release runs, so their record
check compared each layout with itself. It now only builds those layouts,
and every release run compares with the committed ``runs/signoff.csv``,
which ``make record`` wrote for all five on the layouts of this release in
the working build, in a commit of its own.

5. Release run
==============

Release 1.8 is commit 08341e8. A fresh clone of that commit, with
``build`` linked to an empty folder, ran the whole sign-off with a home
folder of its own and an environment holding nothing but the search path::

    git clone /work/main rel11 && cd rel11 && ln -s <empty folder> build
    env -i PATH="$PATH" HOME=<empty folder> make signoff

It built all five layouts, made both revisions on the new base and proved
them, and ran the release sign-off and the own checks of all five. It
then built and read back the hand-off views of the base, ``eco1`` and
``eco2`` with every check passing (port paths within 0.001 ps of the
sign-off), and the read-back rejected the interpreter, GDS and views
faults. When this record was written it was running the timing faults and
the views of the grade and the derivative, so its end, wall-clock time
and exit status are not recorded here. The exit status will not be 0,
since one own check failed (below).

A first start of the same run from a clone outside the project's parent
folder was stopped after 27 minutes, before any verdict, when its lock
check read ``N/A`` because that clone had no locked limits beside it. The
run above compares them (``PASS lock 3 of 3 items passed``).

Each configuration gave the verdict below with ``--release``::

    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check compared the run with the committed rows of its own
configuration (base 17 of 17 figures).

The main sign-off figures are listed below. Setup is at SS, hold is the
worst of every mode and corner, and the clock figures are at SS.

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      Base            eco1            eco2            g1000           compact       
==========================  ==============  ==============  ==============  ==============  ==============
Worst setup at SS, ps       +31.2           +33.8           +33.9           +77.0           +36.1         
Worst hold, ps              +4.2            +4.2            +4.2            +3.6            +2.5          
Placed cells                48,394          48,475          48,519          48,568          48,690        
Cell area, um2              8,664.2         8,675.3         8,683.0         8,723.1         8,701.6       
Power on the workload, mW   83.80           83.83           83.82           93.08           83.95         
Clock skew, sign-off, ps    48.0            47.8            48.3            44.6            27.3          
Port skew, ps               17.4            17.3            20.3            24.6            11.8          
IR drop VDD / VSS, %        1.24 / 1.85     1.24 / 1.85     1.24 / 1.85     1.21 / 1.66     1.27 / 1.83   
Changed cells, at most 300  n/a             100             155             n/a             n/a           
==========================  ==============  ==============  ==============  ==============  ==============

The own checks gave the following, in ps at SS.

==============  ==========  ========  ======================  =====
Layout          Insertion   Skew      Worst clock-path slew   SLVT
==============  ==========  ========  ======================  =====
base            270.7       51.4      52.4                    3.3%
``eco1``        270.8       51.2      52.5                    3.6%
``eco2``        271.2       51.7      60.1                    3.4%
g1000           261.9       46.4      51.5                    6.6%
compact         258.2       27.3      52.4                    3.2%
==============  ==========  ========  ======================  =====

Of the own checks, 34 of 35 passed. The clock-slew check fails on
``eco2``::

    clock_slew_over 90 pins over the limit in 3 corners and 2 modes, worst 60.1 ps against 55.0 ps (slow func clk) FAIL
      worst buffer      59.6 ps  over     1  clkbuf_leaf_143_clk/Y
      worst register    60.1 ps  over    44  u_slot_table.region_q[5]$_SDFF_PP0_/CLK

The revision's 24 no-fill flags join the clock leaves of their nearest
registers, and its layout, which keeps the clock tree, does not repair the
slew of a leaf that they load. Release 1.7's ``eco2`` read 52.0 ps. The
miss stands in ``signoff/pending``.

6. Not run or not checked
=========================

``.ci/run`` on a clean clone of commit 08341e8 with an empty environment
and home folder ended ``ci: 13 passed, 0 failed`` after 57 min 53 s,
with the release run's first start and then the release run beside it; a
run with nothing beside it was not made. The walk caches' form of the
sweep race and review finding DR-38 are reached by no test. The large-leaf
seeds 2, 3, 6, 7 and 9 of ``+test=fill_race,region_merge`` were not run
again. The padded hold form was not rebuilt. The DRC deck ran on 94 of the
468 windows of each 900 MHz die and 77 of 384 of the derivative's, as
before.
