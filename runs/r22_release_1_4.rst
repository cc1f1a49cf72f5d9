.. ----------------------------------------------------------------------------
.. r22_release_1_4.rst : release 1.4, sign-off of all five configurations
.. ----------------------------------------------------------------------------

==============================================
r22 Release 1.4, sign-off of all five
==============================================

1. Run
======

``make signoff`` ran once in a fresh clone of commit 0c2b0a5 with an empty
build folder, an empty home folder and an empty environment apart from the
search path, from 10:20 to 13:28 (3 h 8 min wall clock). It built the base,
``eco1`` and ``eco2`` of the 900 MHz grade, the 1000 MHz grade
``djembe_ptw_g1000`` and the compact derivative ``djembe_ptw_compact`` to
GDS, recorded the figures of the revisions, the grade and the derivative,
signed off all five with ``--release`` and ran every own check on each
layout. The record runs wrote the figures that ``runs/signoff.csv`` already
held, so the clone's working tree stayed clean.

It then built the hand-off views of all five and read them back. Every
read-back passed except that of the GDS, which did not start in any
configuration, because the hand-off called the Python with the KLayout
module through ``PYTHON_EXE``, which the empty environment did not hold::

    /bin/sh: 14: checks/handoff_read_gds.py: Permission denied
    make[2]: *** [flow/handoff.mk:135: handoff-base] Error 1

So ``make signoff`` ended with exit status 2. Commit ceeca8f gives
``PYTHON_EXE`` the machine's interpreter by its path when the environment
names none, and changes nothing else that a layout, a sign-off run or an own
check reads (it also carries two document commits). The clone was brought
to ceeca8f, and the hand-off steps of ``make signoff`` (``make handoff``,
then ``make GRADE=g1000 handoff`` and ``make GRADE=compact handoff``) ran
again in the same build folder and the same empty environment, from 13:30
to 13:52, against the sign-off reports of this run. No stage stamp
changed, so nothing was rebuilt, and all 40 read-back checks passed, eight
for each configuration.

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
Compact derivative to GDS                  built from the base's netlist and pins
Record runs of eco1, eco2, g1000, compact  the committed figures, unchanged
Base, ``--release``                        SIGNOFF PASS, 29 passed
eco1, ``--release``                        SIGNOFF PASS, 30 passed
eco2, ``--release``                        SIGNOFF PASS, 30 passed
Grade, ``--release``                       SIGNOFF PASS, 29 passed
Compact, ``--release``                     SIGNOFF PASS, 29 passed
Own checks, each layout                    every own check passes on all five
Hand-off views, each configuration         built and read back for all five (ceeca8f)
=========================================  ==========================================

The final DEFs have the checksums of the runs that first built them (MD5):
``049bbb19`` base, ``88be8df0`` ``eco1`` and ``884765a2`` ``eco2`` (run
r15), ``9c372fb7`` the grade (run r18) and ``6fdf27bd`` the derivative (run
r21).

2. Sign-off excerpts
====================

Base::

    PASS  slack        36 of 36 items passed, 255 s
    PASS  drc          3 of 3 items passed, 1499 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  gatesim      24 of 24 items passed, 1848 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

eco1::

    eco_cones: 59 cells added, 2 removed, 4 spares reused, 0 resized, 48 pins reconnected, 3 new registers
    PASS  gatesim      24 of 24 items passed, 2059 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

eco2::

    eco_cones: 124 cells added, 20 removed, 21 spares reused, 0 resized, 15 pins reconnected, 24 new registers
    PASS  frozen       11 of 11 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 1996 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

1000 MHz grade::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1842 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Compact derivative::

    PASS  slack        36 of 36 items passed, 238 s
    PASS  clocks       16 of 16 items passed, 962 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1009 s
    PASS  gatesim      24 of 24 items passed, 1520 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookup_rate_pct=100 bench_hit_latency_max_cycles=5 synth_cells=40753 die_area_um2=37567
             core_area_um2=35877 cell_area_um2=8733.5 wire_length_um=4.9888e+05 power_mw=84.099 period_ns=1.111
             setup_slack_ns=0.036447 hold_slack_ns=0.010876
    SIGNOFF PASS djembe_ptw_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks. The released layouts' clock slew is measured against the limit
file and not gated, as specification section 12.5 gives::

    base     clock_insertion_ps 285.9, clock_skew_ps 70.0, slvt_share_pct 3.2, start_utilization_pct 46.00
    eco1     clock_insertion_ps 286.0, clock_skew_ps 70.0, slvt_share_pct 3.2, start_utilization_pct 46.00
    eco2     clock_insertion_ps 285.9, clock_skew_ps 70.0, slvt_share_pct 3.2, start_utilization_pct 46.00
    g1000    clock_insertion_ps 282.7, clock_skew_ps 71.7, slvt_share_pct 2.9, start_utilization_pct 46.01
    compact  clock_insertion_ps 263.9, clock_skew_ps 35.6, slvt_share_pct 3.6, start_utilization_pct 55.00
    base     clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 55.0 ps (slow func clk), over the limit, measured, not gated
    eco1     clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 55.0 ps (slow func clk), over the limit, measured, not gated
    eco2     clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 125.2 ps against 55.0 ps (slow func clk), over the limit, measured, not gated
    g1000    clock_slew_over 668 pins over the limit in 3 corners and 2 modes, worst 122.2 ps against 55.0 ps (slow func clk), over the limit, measured, not gated
    compact  clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 53.8 ps against 55.0 ps (slow func clk) pass
    each     xprop_unknown_samples 0 in 600 core cycles after reset pass
    each     scan_chains_failed 0 of 17 pass

Hand-off read-back of the derivative, from ceeca8f::

    sign-off verdict PASS (build/signoff/djembe_ptw_compact/report.json)
    handoff_read_timing func slow: pass
    block djembe_ptw: class BLOCK, 237.438 x 158.220 um, 851 signal pins, supply pins VDD VSS
    pins in the pin order: 851, in the abstract: 851
    gds bounding box (0.000, 0.000) to (237.438, 158.220) um, 237.438 x 158.220 um, frozen die 237.438 x 158.220 um
    handoff_read_gds: pass

The derivative's hand-off constraints carry the limit
(``set_max_transition -clock_path 55.000000`` on ``clk`` and ``ring_clk``),
and those of the released configurations do not.

3. Not run
==========

The run left out what the sign-off command leaves out for every
configuration (antenna, since the kit has no antenna rules, and the rebuilt,
levels and faults checks, which name nothing here). The DRC deck ran on 94
of the die's 468 windows in the 900 MHz layouts and the grade, and on 77 of
384 in the derivative.
