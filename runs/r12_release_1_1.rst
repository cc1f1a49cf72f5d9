.. ----------------------------------------------------------------------------
.. r12_release_1_1.rst : release 1.1 sign-off from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
r12 Release 1.1 sign-off of base, eco1 and eco2
=================================================

1. Run
======

``make signoff`` ran once in a fresh clone of commit 820bf6d with an empty
build folder and an empty home folder, from 17:28 to 19:12 (1 h 44 min wall
clock, 12.3 GB peak). Against release 1.0 (run r11, commit dbc1c68) the
commit changes the testbench parts of both revision patches and the edit
script's handling of combinational loops. The RTL parts of the patches are
unchanged, and the edit script gives the edits of eco1 and eco2 byte for
byte as before, so the three final DEFs have the checksums of run r11. The
layouts are those of runs r07, r08 and r09, whose records hold their
pictures (``r07_placement.png``, ``r07_density.png``, ``r07_drop_vdd.png``,
``r07_drop_vss.png``, ``r08_eco1_placement.png``,
``r09_eco2_placement.png``).

The testbench changes are listed below.

==========  ===================================================================
Revision    Change of the bench
==========  ===================================================================
eco1        ``region_invalidate``, ``region_full`` and ``region_reset`` in the
            region run (review finding E1-4)
eco2        completion judged from three edges before the command, and the
            long walk, faults and full window parts of ``+test=no_fill``
            (findings E2-1, E2-2, E2-4, E2-5)
==========  ===================================================================

The steps and their results are listed below.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
Base to GDS                                built from the empty folder
eco1 and eco2 to GDS on the base           293 and 127 cells added, 0 moved
eco1, eco2 proof against the patched RTL   EQUIVALENT, both
eco1, eco2 frozen tables                   equal to the committed ones
eco1, eco2 record runs                     equal to ``signoff.csv``
Base, ``--release``                        SIGNOFF PASS, 29 passed
eco1, ``--release``                        SIGNOFF PASS, 30 passed
eco2, ``--release``                        SIGNOFF PASS, 30 passed
Own checks, each layout                    every own check passes on all three
Hand-off views, each revision              built and read back for all three
=========================================  ==========================================

The record runs wrote the same figures as before, so ``runs/signoff.csv`` of
the clone equals the committed one.

2. Sign-off excerpts
====================

Base::

    PASS  slack        36 of 36 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 1401 s
            note: survivor 13 (all): rtl/ptw_clock_gate.sv:12: ... u_context_table.g_entry[11].g_word[2].u_gate.u_gate
    PASS  ir           2 of 2 items passed, 1456 s
    PASS  gatesim      24 of 24 items passed, 2034 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

eco1::

    PASS  bench        16 of 16 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  mutants      2 of 2 items passed, 1188 s
    PASS  gatesim      24 of 24 items passed, 1648 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_removed = 215, with no bound
            note: cells_resized = 391, with no bound
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

eco2::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  frozen       11 of 11 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 1046 s
    PASS  gatesim      24 of 24 items passed, 1522 s
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The gate-level runs of each revision (``gatesim``) ran the new testbench on
its synthesized and routed netlists. In each revision the mutant not caught
is survivor 13 (test plan section 5).

3. Figures
==========

The figures of the three release runs are listed below, from the record
lines of the log. They equal those of run r11.

==========================  ===============  ===============  ===============
Figure                      base             eco1             eco2
==========================  ===============  ===============  ===============
Setup slack, func, SS       +69.3 ps         +59.4 ps         +72.6 ps
Hold slack, worst corner    +12.6 ps         +9.7 ps          +11.1 ps
Power, workload, TT         83.76 mW         83.80 mW         83.81 mW
Cell area                   8,718.7 um2      8,726.0 um2      8,735.5 um2
Wire length                 493,100 um       499,870 um       498,560 um
Synthesized cells           40,753           40,857           40,790
Timed endpoints             57,475           57,475           57,571
Changed cells               n/a              293              127
==========================  ===============  ===============  ===============

4. Own checks and hand-off
==========================

Own checks on each layout, from the log::

    base  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt_share_pct 3.2 pass
    eco1  clock_insertion_ps 286.7 pass, clock_skew_ps 70.2 pass, slvt_share_pct 4.0 pass
    eco2  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt_share_pct 3.2 pass
    all   start_utilization_pct 46.00 pass, xprop_unknown_samples 0 pass,
          scan_chains_failed 0 of 17 pass, clock_slew not applicable (no limit set)

``make handoff`` built and read back the views of each revision. The
Liberty view of each corner is written in a session of the layout tool with
that corner alone and with no driving cell on the clock port, and its
read-back against the netlist passed at both corners. On the base::

    handoff_read_model fast: pass
    handoff_read_model slow: pass
    port endpoints 2526, largest difference -0.954 ps (at most 3.000) at min evt_data[21] pass
    handoff_read_timing func slow: pass
    handoff_read_gds: pass

5. Not checked
==============

The sign-off's DRC ran on 94 of the die's 468 windows, as in every earlier
run. Timing through the SRAMs rests on their typical-only views with a 10%
derate, and power counts the macros at the specification's figures. The
medium findings E1-1 to E1-3 of the eco1 review are not fixed in this
release, since no form of their fixes measured so far fits the revision's
bound of 300 cells together (``doc/design_review.rst``, section 3), and
their three tests stay out of the bench as listed misses.
