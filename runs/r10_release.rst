.. ----------------------------------------------------------------------------
.. r10_release.rst : release sign-off of the three revisions from a fresh checkout
.. ----------------------------------------------------------------------------

=================================================
r10 Release sign-off of base, eco1 and eco2
=================================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 0c5be91 with an empty build
folder. The first start (commit 0612ce3) stopped at the sign-off command's
refusal of ``--release`` together with ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"). The target was
then changed to record each revision's figures in a run of the recorded
groups alone and to run every release sign-off without writing the record,
and it was started again at 0c5be91 in the same clone, whose synthesis, base
layout and revision layouts from the first start were of the same content
and were kept by their content stamps. The base's record is that of run r07,
of the same layout (the final DEF has the same checksum).

The steps ran as below, the three whole sign-off runs one after the other.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
Base to GDS                                built from the empty folder
eco1 and eco2 to GDS on the base           293 and 127 cells added, 0 moved; DEFs equal to runs r08, r09
eco1, eco2 proof against the patched RTL   EQUIVALENT, both
eco1, eco2 supply wiring and frozen table  unchanged, tables equal to the committed ones
eco1 record run (recorded groups)          10 passed, 15 figures written
eco2 record run (recorded groups)          10 passed, 15 figures written
Base, ``--release``                        SIGNOFF PASS, 29 passed
eco1, ``--release``                        SIGNOFF FAIL: 29 passed, record failed
eco2, ``--release``                        SIGNOFF FAIL: 29 passed, record failed
Own checks, each layout                    every own check passes on all three
Hand-off views, each revision              built and read back for all three
=========================================  ==========================================

2. Base
=======

Excerpt of the base's release run::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 13 (all): rtl/ptw_clock_gate.sv:12: ... u_context_table.g_entry[11].g_word[2].u_gate.u_gate
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    figures: cell_area_um2=8718.7 wire_length_um=4.931e+05 power_mw=83.762
             setup_slack_ns=0.069272 hold_slack_ns=0.01256
    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Revisions
============

Both revisions' release runs passed 29 checks, among them frozen, equiv,
rtl, slack, ir, drc, lvs, gatesim, mutants and goals, and failed one,
``record``::

    FAIL  record       16 of 17 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): changed_cells
    SIGNOFF FAIL djembe_ptw_eco1 (not signed off): 29 passed; failed: record
    SIGNOFF FAIL djembe_ptw_eco2 (not signed off): 29 passed; failed: record

The revisions' goal on added and moved cells makes ``changed_cells`` a
recorded figure, and the record runs had left out the ``frozen`` and
``goals`` groups that measure it. Runs of those groups with ``--record``
then wrote 293 for eco1 and 127 for eco2, and the record groups of
``make signoff`` now include them. A second release run of eco1 was started
and stopped unfinished, for lack of time, which also emptied eco1's report
folder; its figures below come from the first run's printed lines. Both
misses stood in ``signoff/pending`` until the next release runs, and run
r11 passed both.

The figures of the three release runs are listed below.

==========================  ==========  ==========  ==========
Figure                      base        eco1        eco2
==========================  ==========  ==========  ==========
Setup slack, SS             +69.3 ps    +59.4 ps    +72.6 ps
Hold slack, FF              +12.6 ps    +9.7 ps     +11.1 ps
Cell area                   8,718.7     8,726.0     8,735.5 um2
Power, workload, TT         83.76 mW    83.80 mW    83.81 mW
Drop, VDD and VSS           1.28, 1.85  passed      1.28, 1.85 %
Changed cells (goal 300)    n/a         293         127
Timed endpoints             57,475      57,475      57,571
==========================  ==========  ==========  ==========

4. Own checks
=============

Own checks on each layout, from ``build/signoff_logs``::

    base  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt 3.2% pass
    eco1  clock_insertion_ps 286.7 pass, clock_skew_ps 70.2 pass, slvt 4.0% pass
    eco2  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt 3.2% pass
    all   start_utilization_pct 46.00 pass, xprop_unknown_samples 0 pass,
          scan_chains_failed 0 of 17 pass, clock_slew not applicable (no limit set)

5. Hand-off
===========

``make handoff`` built and read back the views of all three revisions
(handoff-eco1 212 s, handoff-eco2 207 s). The timing read-backs of the
revisions print the sign-off verdict FAIL of their reports, from the record
miss above.

