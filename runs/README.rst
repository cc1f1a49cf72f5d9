.. ----------------------------------------------------------------------------
.. README.rst : table of layout runs of djembe_ptw
.. ----------------------------------------------------------------------------

=======================
Djembe-PTW layout runs
=======================

1. Table of runs
================

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) for setup and at the worst corner for hold,
in picoseconds. Placement rows give the placer's estimate, and the later rows
give the sign-off command's figure on extracted parasitics. Overflow is that
of the last global route. DRC is the count of the kit's deck beyond the
stock markers. Area is the standard-cell area in square micrometres.

======  =============================  ======  ======  ====  ======  ========  ====  =====
Run     Record                         Stage   WNS     TNS   Hold    Overflow  DRC   Area
======  =============================  ======  ======  ====  ======  ========  ====  =====
r01     ``r01_first_place``            place   +127    0     n/r     n/r       n/r   7,297
r02     ``r02_first_route``            GDS     n/r     n/r   n/r     n/r       n/r   n/r
r03     ``r03_walk_slots_24``          GDS     +51.2   0     -0.7    0         0     9,084
r04     ``r04_hold_on_extract``        GDS     +51.2   0     +12.9   0         0     9,105
r05     ``r05_eco1_trial``             synth   n/r     n/r   n/r     n/r       n/r   n/r
r06     ``r06_hold_causes``            GDS     +57.2   0     +10.5   n/r       0     8,765
r07     ``r07_rail_straps``            GDS     +69.3   0     +12.6   1         0     8,719
r08     ``r08_eco1``                   GDS     +59.4   0     +9.7    n/r       0     8,726
r09     ``r09_eco2``                   GDS     +72.6   0     +11.1   n/r       0     8,736
r10     ``r10_release``                GDS     +69.3   0     +12.6   1         0     8,719
r11     ``r11_release_1_0``            GDS     +69.3   0     +12.6   1         0     8,719
r12     ``r12_release_1_1``            GDS     +69.3   0     +12.6   1         0     8,719
r13     ``r13_eco1_splices``           GDS     +44.0   0     +7.2    n/r       0     8,727
r14     ``r14_eco2_method``            GDS     +72.6   0     +11.1   n/r       0     8,736
r15     ``r15_release_1_2``            GDS     +69.3   0     +12.6   1         0     8,719
r16     ``r16_g1000_start``            GDS     +23.0   0     +10.0   2         n/r   8,763
r17     ``r17_g1000_mesh``             GDS     +26.2   0     +10.4   1         n/r   n/r
r18     ``r18_g1000_signoff``          GDS     +26.2   0     +10.4   1         0     8,768
r19     ``r19_release_1_3``            GDS     +69.3   0     +12.6   1         0     8,719
r20     ``r20_clock_slew_released``    GDS     n/r     n/r   n/r     n/r       n/r   n/r
r21     ``r21_compact_first``          GDS     +36.4   0     +10.9   1         0     8,733
r22     ``r22_release_1_4``            GDS     +69.3   0     +12.6   1         0     8,719
r23     ``r23_compact_setup_trace``    paths   +36.4   0     n/r     n/r       n/r   n/r
r24     ``r24_clock_repair``           GDS     +44.4   0     +4.9    n/r       0     8,730
r25     ``r25_release_1_5``            GDS     +44.4   0     +4.9    n/r       0     8,730
r26     ``r26_handoff_corners``        views   +44.4   0     +4.9    n/r       n/r   8,730
r27     ``r27_g1000_skew_trace``       clocks  +20.4   0     n/r     n/r       n/r   n/r
r28     ``r28_port_buffer_trace``      paths   +36.4   0     n/r     n/r       n/r   n/r
r29     ``r29_release_1_6``            GDS     +44.4   0     +4.9    n/r       0     8,730
r30     ``r30_hold_measurements``      hold    +44.4   0     +4.9    n/r       n/r   8,730
r31     ``r31_hold_missed_only``       GDS     +53.4   0     +2.9    2         n/r   8,644
r32     ``r32_release_1_7``            GDS     +53.4   0     +2.9    2         0     8,644
r33     ``r33_release_1_8``            GDS     +31.2   0     +4.2    1         0     8,664
r34     ``r34_release_1_9``            GDS     +31.2   0     +4.2    1         0     8,664
======  =============================  ======  ======  ====  ======  ========  ====  =====

The mark n/r stands for a figure that the run did not record. Run r02 was
judged by the clock tree alone, and run r05 by its cell count. Run r06
failed the sign-off on static drop and was followed by r07, which passed.
Runs r08 and r09 are the revisions (their slack from the release run), and
runs r10 to r12 the release sign-offs of all three, whose rows give the base.
Run r11, from a clean checkout of commit dbc1c68, is release 1.0, and run
r12, from a clean checkout of commit 820bf6d with the revisions' added
tests, is release 1.1. Runs r13 and r14 are the revisions as edited by the
splicing script, eco1 with its review fixes, with their slack from the
release run r15, which from a clean checkout of commit 735fb11 is release
1.2.

Runs r16 and r17 are the 1000 MHz grade, ``djembe_ptw_g1000``, timed against
its own constraints. The row of r16 is the grade's first layout, and its
record also holds the starting report on the base layout of run r15. Run
r17 widened the M8 straps for the static drop, and run r18 is the grade's
first whole sign-off, on the layout of r17. Run r19, from a clean checkout
of commit bc47b29, is release 1.3 of all four configurations, and its row
gives the base. Run r20 measured the clock-path transition of those four
layouts against the limit of the specification and changed none of them.
Run r21 is the first layout and whole sign-off of the compact derivative,
``djembe_ptw_compact``. Run r22, from a clean checkout of commit 0c2b0a5
with the hand-off from commit ceeca8f, is release 1.4 of all five
configurations, and its row gives the base. Run r23 traces the derivative's
setup paths against the base's on the layouts of r22 and changes nothing.
Run r24 is the clock repair of the base and the grade on their final
databases, which routes only the nets that it changes, so it has no global
route overflow of its own, and its row gives the repaired base. Run r25,
from a clean checkout of commit 729f18e, is release 1.5 of all five
configurations, and its row gives the base. Run r26 wrote the hand-off
constraints of each mode and corner on the layouts of r25 and renewed the
base's record from the released base, whose figures its row gives. Runs r27
and r28 trace the grade's skew and the derivative's port input buffers on
the same layouts and change nothing. Run r29, from a clean checkout of
commit 7e09800, is release 1.6 of all five configurations on the same
layouts, and its row gives the base. Run r30 measures release 1.6's stage
checksums, the hold gap of its repair stages against the sign-off and the
clock repair's early SRAM arrivals, and changes nothing. Run r31 rebuilds
all five layouts from the repair behind the tree with hold repair of
failing ends only, and its row gives the rebuilt base in the working build,
timed by the sign-off command's slack, clocks, electrical and power groups. Run r32, from a clean checkout of commit 8a38253,
is release 1.7 of all five configurations on the layouts of r31, and its row
gives the base.

Run r33 is release 1.8, from a clean checkout of commit 08341e8: the RTL
with three mended defects, all five layouts made again by the flow, and the
revisions made again on the new base. Its row gives the base. Run r34 is
release 1.9, from a clean checkout of commit 0782707: the same base, grade
and derivative, whose DEFs are those of r33 byte for byte, and the
revisions made again with each new register on a clock leaf that keeps its
sink and slew limits. Its row gives the base.

The sign-off figures of every configuration are kept in ``signoff.csv``,
written by ``make record`` on the layouts of a release and committed on
their own before its whole run, which compares with them.
