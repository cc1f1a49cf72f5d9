.. ----------------------------------------------------------------------------
.. r19_release_1_3.rst : release 1.3, sign-off of all four configurations
.. ----------------------------------------------------------------------------

==============================================
r19 Release 1.3, sign-off of all four
==============================================

1. Run
======

``make signoff`` ran once in a fresh clone of commit bc47b29 with an empty
build folder and an empty home folder, from 05:37 to 07:46 (2 h 9 min wall
clock, 10.8 GB for the largest process), and ended with exit status 0. It
built the base, ``eco1`` and ``eco2`` of the 900 MHz grade and the 1000 MHz
grade ``djembe_ptw_g1000`` to GDS, recorded the figures of the revisions and
the grade, signed off all four with ``--release``, ran every own check on
each layout, and built and read back the hand-off views of all four (32
read-back checks passed, eight for each).

A first attempt, from a clone of commit 6d8f4b7, ran the record runs of the
revisions and of the grade side by side, beside the base's whole run. The
machine ran out of memory, the kernel killed the router's tile check of the
``eco1`` record run, and its routing group ended in an error::

    ERROR routing      5 of 6 items passed, 264 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 71 STEP 2428 ;; ...
    SIGNOFF FAIL djembe_ptw_eco1 (not signed off): 11 passed; failed: routing

That attempt was stopped, and ``make signoff`` now runs the record runs one
after another (commit bc47b29). The base's release run of the first attempt
had passed.

The steps and their results are listed below.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
Base to GDS                                built from the empty folder
eco1 and eco2 to GDS on the base           62 and 127 cells added, 0 moved
eco1, eco2 proof against the patched RTL   EQUIVALENT, both
eco1, eco2 supply wiring below M8          equal to the base's, both
eco1, eco2 frozen tables                   equal to the committed ones
1000 MHz grade to GDS                      built from the empty folder
Record runs of eco1, eco2 and the grade    the committed figures, unchanged
Base, ``--release``                        SIGNOFF PASS, 29 passed
eco1, ``--release``                        SIGNOFF PASS, 30 passed
eco2, ``--release``                        SIGNOFF PASS, 30 passed
Grade, ``--release``                       SIGNOFF PASS, 29 passed
Own checks, each layout                    every own check passes on all four
Hand-off views, each configuration         built and read back for all four
=========================================  ==========================================

The final DEFs of the base, ``eco1`` and ``eco2`` have the checksums of
run r15 (``049bbb19``, ``88be8df0`` and ``884765a2`` by MD5), and that of
the grade the checksum of run r18 (``9c372fb7``). The record runs wrote the
figures that ``runs/signoff.csv`` already held.

2. Sign-off excerpts
====================

Base::

    PASS  slack        36 of 36 items passed, 216 s
    PASS  ir           2 of 2 items passed, 1198 s
    PASS  mutants      2 of 2 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 1226 s
    PASS  gatesim      24 of 24 items passed, 1731 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

eco1::

    eco_cones: 59 cells added, 2 removed, 4 spares reused, 0 resized, 48 pins reconnected, 3 new registers
    PASS  frozen       11 of 11 items passed, 174 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 1838 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

eco2::

    eco_cones: 124 cells added, 20 removed, 21 spares reused, 0 resized, 15 pins reconnected, 24 new registers
    PASS  bench        16 of 16 items passed, 116 s
    PASS  gatesim      24 of 24 items passed, 1573 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

1000 MHz grade::

    PASS  slack        36 of 36 items passed, 170 s
    PASS  clocks       16 of 16 items passed, 766 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 906 s
    PASS  gatesim      24 of 24 items passed, 1566 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookup_rate_pct=100 bench_hit_latency_max_cycles=5 synth_cells=40756 die_area_um2=44743
             core_area_um2=42897 cell_area_um2=8767.7 wire_length_um=5.0229e+05 power_mw=93.014 period_ns=1
             setup_slack_ns=0.026207 hold_slack_ns=0.01043
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

    base   clock_insertion_ps 285.9, clock_skew_ps 70.0, slvt_share_pct 3.2, start_utilization_pct 46.00
    eco1   clock_insertion_ps 286.0, clock_skew_ps 70.0, slvt_share_pct 3.2, start_utilization_pct 46.00
    eco2   clock_insertion_ps 285.9, clock_skew_ps 70.0, slvt_share_pct 3.2, start_utilization_pct 46.00
    g1000  clock_insertion_ps 282.7, clock_skew_ps 71.7, slvt_share_pct 2.9, start_utilization_pct 46.01
    each   xprop_unknown_samples 0 in 600 core cycles after reset pass
    each   scan_chains_failed 0 of 17 pass
    each   clock_slew not applicable: the constraints set no clock-path transition limit, so no slew was measured

3. Not run
==========

The run left out what the sign-off command leaves out for every
configuration (antenna, since the kit has no antenna rules, and the rebuilt,
levels and faults checks, which name nothing here). The DRC deck ran on 94
of the die's 468 windows in each configuration.
