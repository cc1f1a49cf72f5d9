.. ----------------------------------------------------------------------------
.. r11_release_1_0.rst : release 1.0 sign-off from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
r11 Release 1.0 sign-off of base, eco1 and eco2
=================================================

1. Run
======

``make signoff`` ran once in a fresh clone of commit dbc1c68 with an empty
build folder, from 09:36 to 11:24 (1 h 48 min wall clock, 12.3 GB peak). The
commit differs from that of run r10 only in removing the two pending record
rows of the revisions, so nothing was open at ``--release``. The layouts are
those of runs r07, r08 and r09: the three final DEFs have the checksums of
run r10, and the base's GDS compares equal to run r10's in KLayout (its bytes
differ only in the header's date). Their pictures are those of the
earlier records (``r07_placement.png``, ``r07_density.png``, ``r07_drop_vdd.png``,
``r07_drop_vss.png``, ``r08_eco1_placement.png``, ``r09_eco2_placement.png``).

The steps and their results are listed below.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
Base to GDS                                built from the empty folder
eco1 and eco2 to GDS on the base           293 and 127 cells added, 0 moved
eco1, eco2 proof against the patched RTL   EQUIVALENT, both
eco1, eco2 supply wiring                   unchanged (VDD 50,047, VSS 50,084 shapes)
eco1, eco2 frozen tables                   equal to the committed ones
eco1, eco2 record runs                     16 figures each, equal to ``signoff.csv``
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

    PASS  slack        36 of 36 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 1340 s
            note: survivor 13 (all): rtl/ptw_clock_gate.sv:12: ... u_context_table.g_entry[11].g_word[2].u_gate.u_gate
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  gatesim      24 of 24 items passed, 1929 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

eco1::

    PASS  frozen       11 of 11 items passed, 193 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_removed = 215, with no bound
            note: cells_resized = 391, with no bound
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

eco2::

    PASS  frozen       11 of 11 items passed, 236 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_removed = 20, with no bound
            note: cells_resized = 28, with no bound
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. Figures
==========

The figures of the three release runs are listed below, from each
``report.json``.

==========================  ===============  ===============  ===============
Figure                      base             eco1             eco2
==========================  ===============  ===============  ===============
Setup slack, func, SS       +69.3 ps         +59.4 ps         +72.6 ps
Setup slack, func, TT       +189.9 ps        +189.4 ps        +189.3 ps
Hold slack, func, SS        +34.2 ps         +26.3 ps         +34.2 ps
Hold slack, func, FF        +12.6 ps         +9.7 ps          +11.1 ps
Setup slack, shift, SS      +4.59 ns         +4.58 ns         +4.58 ns
Drop, VDD                   1.284 %          1.283 %          1.284 %
Drop, VSS                   1.847 %          1.848 %          1.848 %
Power, workload, TT         83.76 mW         83.80 mW         83.81 mW
Cell area                   8,718.7 um2      8,726.0 um2      8,735.5 um2
Placed cells                49,016           49,094           49,123
Clock skew (sign-off)       58.6 ps          58.7 ps          58.6 ps
Port skew                   22.8 ps          22.7 ps          22.8 ps
Cells added, moved          n/a              293, 0           127, 0
Cells removed, resized      n/a              215, 391         20, 28
Timed endpoints             57,475           57,475           57,571
Mutants caught              29 of 30         29 of 30         29 of 30
==========================  ===============  ===============  ===============

The worst setup path of eco1 runs from ``u_axi_read.queue_count_q[0]`` to
``u_walker.busy_q[20]``, and its worst hold path is a scan shift path from
``u_walker.past_level2_q[19]``, a register of the base whose output the
revision's merge logic now loads. The base and eco2 keep the base's worst paths. In each revision
the mutant not caught is survivor 13, which changes only a context read in
the cycle of its write (test plan section 5).

4. Own checks and hand-off
==========================

Own checks on each layout, from ``build/signoff_logs``::

    base  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt_share_pct 3.2 pass
    eco1  clock_insertion_ps 286.7 pass, clock_skew_ps 70.2 pass, slvt_share_pct 4.0 pass
    eco2  clock_insertion_ps 285.9 pass, clock_skew_ps 70.0 pass, slvt_share_pct 3.2 pass
    all   start_utilization_pct 46.00 pass, xprop_unknown_samples 0 pass,
          scan_chains_failed 0 of 17 pass, clock_slew not applicable (no limit set)

``make handoff`` built and read back the views of each revision (base 319 s,
eco1 277 s, eco2 263 s). On the base the netlist with its SDC and SPEF read
port slacks within 0.95 ps of the sign-off's (tolerance 3 ps) in both modes
and corners::

    port endpoints 2526, largest difference -0.954 ps (at most 3.000) at min evt_data[21] pass
    handoff_read_timing func slow: pass
    handoff_read_model slow: pass
    handoff_read_gds: pass

5. Not checked
==============

The sign-off's DRC ran on 94 of the die's 468 windows, as in every earlier
run. Timing through the SRAMs rests on their typical-only views with a 10%
derate, and power counts the macros at the specification's figures. The
medium findings E1-1 to E1-3 of the eco1 review are not fixed in this
release (``doc/design_review.rst``).
