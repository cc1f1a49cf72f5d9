.. ----------------------------------------------------------------------------
.. r15_release_1_2.rst : release 1.2, sign-off of all three revisions
.. ----------------------------------------------------------------------------

======================================
r15 Release 1.2, sign-off of all three
======================================

1. Run
======

``make signoff`` ran once in a fresh clone of commit 735fb11 with an empty
build folder and an empty home folder, from 00:37 to 02:23 (1 h 47 min wall
clock, 11.0 GB for the largest process). Against release 1.1 (run r12,
commit 820bf6d) the commit changes revision eco1 (its RTL and bench, run
r13), the edit script and the revision proof. The base's final DEF has the
checksum of runs r11 and r12, and eco2's edit and final DEF are those of
run r12 (run r14).

The steps and their results are listed below.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
Base to GDS                                built from the empty folder
eco1 and eco2 to GDS on the base           62 and 127 cells added, 0 moved
eco1, eco2 proof against the patched RTL   EQUIVALENT, both
eco1, eco2 supply wiring below M8          equal to the base's, both
eco1, eco2 frozen tables                   equal to the committed ones
eco1, eco2 record runs                     eco1 new figures, eco2 as before
Base, ``--release``                        SIGNOFF PASS, 29 passed
eco1, ``--release``                        SIGNOFF PASS, 30 passed
eco2, ``--release``                        SIGNOFF PASS, 30 passed
Own checks, each layout                    every own check passes on all three
Hand-off views, each revision              built and read back for all three
=========================================  ==========================================

The record run of eco1 wrote its new figures into ``runs/signoff.csv`` of
the clone, and the committed file was taken from it. Those of the base and
eco2 are unchanged.

2. Sign-off excerpts
====================

Base::

    PASS  slack        36 of 36 items passed, 234 s
    PASS  ir           2 of 2 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1486 s
            note: survivor 13 (all): rtl/ptw_clock_gate.sv:12: ... u_context_table.g_entry[11].g_word[2].u_gate.u_gate
    PASS  gatesim      24 of 24 items passed, 2048 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

eco1::

    eco_cones: 59 cells added, 2 removed, 4 spares reused, 0 resized, 48 pins reconnected, 3 new registers
    PASS  bench        16 of 16 items passed, 202 s
    PASS  frozen       11 of 11 items passed, 211 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  equiv        6 of 6 items passed, 1282 s
    PASS  gatesim      24 of 24 items passed, 1553 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_removed = 2, with no bound
            note: cells_resized = 30, with no bound
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

eco2::

    eco_cones: 124 cells added, 20 removed, 21 spares reused, 0 resized, 15 pins reconnected, 24 new registers
    PASS  bench        16 of 16 items passed, 150 s
    PASS  frozen       11 of 11 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1736 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

In each revision the mutant not caught is survivor 13 (test plan section
5).

3. Figures
==========

The figures of the three release runs are listed below, from their
reports. Those of the base and eco2 equal run r12's.

==========================  ===============  ===============  ===============
Figure                      base             eco1             eco2
==========================  ===============  ===============  ===============
Setup slack, func, SS       +69.3 ps         +44.0 ps         +72.6 ps
Hold slack, worst corner    +12.6 ps         +7.2 ps          +11.1 ps
IR drop, VDD and VSS        1.28%, 1.85%     1.28%, 1.85%     1.28%, 1.85%
Power, workload, TT         83.76 mW         83.78 mW         83.81 mW
Cell area                   8,718.7 um2      8,726.9 um2      8,735.5 um2
Wire length                 493,100 um       495,010 um       498,560 um
Synthesized cells           40,753           40,807           40,790
Timed endpoints             57,475           57,487           57,571
Changed cells               n/a              62               127
==========================  ===============  ===============  ===============

4. Own checks and hand-off
==========================

Own checks on each layout, from the log::

    base  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt_share_pct 3.2 pass
    eco1  clock_insertion_ps 286.0 pass, clock_skew_ps 70.0 pass, slvt_share_pct 3.2 pass
    eco2  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt_share_pct 3.2 pass
    all   start_utilization_pct 46.00 pass, xprop_unknown_samples 0 pass,
          scan_chains_failed 0 of 17 pass, clock_slew not applicable (no limit set)

The hand-off views of each revision were written, with each Liberty view
in a session of one corner, and read back (``handoff_read_views: pass``
for all three, 286 s, 280 s and 252 s).

5. Not checked
==============

Timing through the SRAMs rests on typical-only views with a 10% derate. The
sign-off DRC deck ran on 94 of the die's 468 windows, and LVS traced metal
and vias to the cell pins with no device extracted and the macros as black
boxes. The large-leaf check of ``region_level2`` fails with two seeds that
the bench runs of sign-off do not use (test plan section 6.3).
