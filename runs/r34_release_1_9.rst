.. ----------------------------------------------------------------------------
.. r34_release_1_9.rst : release 1.9, the revisions' new registers on leaves with room
.. ----------------------------------------------------------------------------

==================================================================
r34 Release 1.9, the revisions' new registers on leaves with room
==================================================================

1. Cause
========

Release 1.8 (run r33) passed the sign-off command on all five
configurations, but the project's own clock-slew check failed on ``eco2``::

    clock_slew_over 90 pins over the limit in 3 corners and 2 modes, worst 60.1 ps against 55.0 ps (slow func clk) FAIL
      worst buffer      59.6 ps  over     1  clkbuf_leaf_143_clk/Y
      worst register    60.1 ps  over    44  u_slot_table.region_q[5]$_SDFF_PP0_/CLK

The revision layout (``flow/eco_layout.tcl``) put each new register on the
clock leaf of its nearest register. The 24 no-fill flags are placed close
together, so from the second one on the nearest register was often a flag
placed before it, and 22 of the 24 landed on ``clknet_leaf_143_clk``, whose
``BUFx6f`` then drove 44 sinks where the tree had given it 22. A count of
the clock sinks of every leaf on the released base and on ``eco2``
(read from ``7_clock_repair.odb`` and ``6_final.odb``) showed that the
tree's largest leaf has 24 sinks (the builder's cluster size, 74 leaves at
24) and that ``eco2`` had one leaf of 44.

A first form limited a leaf to the base's largest, 24 sinks. It spread the
flags over seven leaves, but still put 12 on ``clknet_leaf_135_clk``, a leaf
of 12 sinks driven by a ``BUFx4``, and the check read 56.5 ps there (50 pins
over, leaf driver 55.5 ps). Each leaf driver was sized for its own sinks, so
a sink count alone does not bound the slew.

2. Change
=========

A new register now joins the nearest leaf of its clock root (by the leaf's
nearest register) that, with the register on it, keeps at most 24 sinks
and a slew of at most 50 ps: the 55 ps limit less 5 ps for the leaf's new
route. For each of the twelve nearest leaves in turn, the layout connects
the register, estimates the wires from placement and reads the worst
transition over the leaf's pins, corrected by the difference between the
leaf's slew on the base's extracted wires and its estimate before the edit
(at most 4.5 ps on any leaf of this base). The step fails if none of the
twelve fits. ``eco/README.rst`` and specification 14.1 state the rule.

On ``eco2`` the 24 flags now sit on eight leaves::

    leaf                    flags  sinks  estimated slew with the last flag
    clknet_leaf_135_clk       8     20     49.5 ps
    clknet_leaf_131_clk       5     24     46.2 ps
    clknet_leaf_112_clk       4     24     45.9 ps
    clknet_leaf_110_clk       2     23     49.3 ps
    clknet_leaf_143_clk       2     24     36.8 ps
    clknet_leaf_113_clk       1     24     42.1 ps
    clknet_leaf_134_clk       1     24     40.9 ps
    clknet_leaf_136_clk       1     24     38.7 ps

Six tries were refused, each on ``clknet_leaf_135_clk`` at 50.0 to 51.5 ps.
In ``eco1``, ``u_slot_table.exact_found_q`` no longer joins
``clknet_leaf_134_clk``, the leaf of its nearest register, which its first
new register had already filled to 24 sinks, and takes
``clknet_leaf_136_clk`` (24 sinks with it); its other two registers keep
their leaves. Its layout changed with it (92 cells added or moved against
100, setup +33.0 ps against +33.8 ps). The base, the grade and the
derivative are unchanged.
The frozen tables of both revisions were written again by their layouts,
and ``runs/signoff.csv`` took the new rows of both revisions from their
recorded groups, in a commit of its own (2c69858).

The picture ``r34_eco2_leaves.png`` shows the part of ``eco2`` from (85, 88)
to (135, 135) um with the 24 flags and the eight leaf drivers in magenta,
drawn by
``python3 flow/layout_maps.py --def build/eco2/flow/6_final.def --lef <cell and macro LEFs> --placement runs/r34_eco2_leaves.png --highlight u_slot_table.no_fill_q clkbuf_leaf_143_clk clkbuf_leaf_112_clk clkbuf_leaf_135_clk clkbuf_leaf_136_clk clkbuf_leaf_131_clk clkbuf_leaf_134_clk clkbuf_leaf_110_clk clkbuf_leaf_113_clk --window 85 88 135 135 --width 700``
on the working build's ``eco2``, whose DEF is byte for byte that of the
release run.

3. Release run
==============

Release 1.9 is commit 0782707. A fresh clone of that commit in the
project's parent folder, with ``build`` linked to an empty folder, ran the
whole sign-off with a home folder of its own and an environment holding
nothing but the search path::

    git clone /work/main rel12 && cd rel12 && ln -s <empty folder> build
    env -i PATH="$PATH" HOME=<empty folder> make signoff

It built all five layouts, made both revisions on the base and proved
them, ran the release sign-off and the own checks of all five, built and
read back the hand-off views of the base, ``eco1``, ``eco2``, the grade and
the derivative with every check passing, and ran the hand-off failure
demonstrations, each of which rejected its fault. It ended with exit
status 0 after 3 h 21 min 7 s of wall clock on this machine (15 cores),
with at most 11.7 GB resident in one process::

    handoff-base: 295 s
    handoff-eco1: 258 s
    handoff-eco2: 256 s
    handoff_python rejects the bad input, as it must
    handoff_python rejects the bad input, as it must
    handoff_read_gds rejects the bad input, as it must
    handoff_read_views rejects the bad input, as it must
    FAIL port slack differs from sign-off by -4.001 ps
    handoff_read_timing rejects the bad input, as it must
    FAIL port slack differs from sign-off by -25.845 ps
    handoff_read_timing rejects the bad input, as it must
    handoff-base: 294 s
    handoff-base: 269 s
    Exit status: 0

The last two hand-off lines are those of the grade and the derivative,
whose label names their base revision and not the configuration. Every
read-back gave port paths within 0.001 ps of the sign-off and other paths
within 0.009 ps, and in each of the 20 constraint files (five
configurations, two modes, two corners) the reference registers of
``clk`` and ``ring_clk`` are those of the sign-off's constraints at that
mode and corner.

Each configuration gave the verdict below with ``--release``, and each
record check compared the run with the committed rows of its own
configuration (17 of 17 figures on the base, the grade and the derivative,
18 of 18 on ``eco1`` and ``eco2``); the lock was compared on all five::

    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main sign-off figures are listed below. Setup is at SS, hold is the
worst of every mode and corner, and the clock figures are at SS. The
base's final DEF is byte for byte that of run r33 (MD5 4e9bbfc5), and the
figures of the base, the grade and the derivative equal run r33's.

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      Base            eco1            eco2            g1000           compact
==========================  ==============  ==============  ==============  ==============  ==============
Worst setup at SS, ps       +31.2           +33.0           +33.0           +77.0           +36.1
Worst hold, ps              +4.2            +4.2            +4.2            +3.6            +2.5
Placed cells                48,394          48,467          48,516          48,568          48,690
Cell area, um2              8,664.2         8,675.7         8,682.8         8,723.1         8,701.6
Power on the workload, mW   83.80           83.83           83.83           93.08           83.95
Clock skew, sign-off, ps    48.0            47.8            50.6            44.6            27.3
Port skew, ps               17.4            17.3            25.5            24.6            11.8
IR drop VDD / VSS, %        1.24 / 1.85     1.24 / 1.85     1.24 / 1.85     1.21 / 1.66     1.27 / 1.83
Changed cells, at most 300  n/a             92              148             n/a             n/a
==========================  ==============  ==============  ==============  ==============  ==============

The own checks gave the following, in ps at SS.

==============  ==========  ========  ======================  =====
Layout          Insertion   Skew      Worst clock-path slew   SLVT
==============  ==========  ========  ======================  =====
base            270.7       51.4      52.4                    3.3%
``eco1``        270.8       51.2      52.5                    3.6%
``eco2``        271.8       52.4      52.5                    3.4%
g1000           261.9       46.4      51.5                    6.6%
compact         258.2       27.3      52.4                    3.2%
==============  ==========  ========  ======================  =====

All 35 own checks passed (seven on each of the five layouts), each with
the line ``... pass`` in its log under ``build/signoff_logs``.

``eco2``'s worst clock pin is now a base leaf's buffer input
(``clkbuf_leaf_1__14945_/A``, 52.5 ps), and its worst register clock pin
is ``u_slot_table.no_fill_q[7]`` at 46.5 ps, on ``clknet_leaf_135_clk``,
3 ps under that leaf's estimate. The spread costs ``eco2`` 2.3 ps of
sign-off skew and 5.2 ps of port skew against run r33, both within their
limits.

4. Not run or not checked
=========================

The large-leaf check of ``eco1`` (``doc/test_plan.rst``, section 6) was run
again for seeds 1 to 10 of ``+test=region_level2`` and of
``+test=fill_race,region_merge`` in an RTL simulation of the bench on
release 1.9's ``eco1`` sources: its first form now fails with seed 6 alone
(seeds 2, 3, 7 and 9 pass it on this RTL), and its second form passes for
all twenty runs. The walk caches' form of the sweep race and review finding
DR-38 are still reached by no test. The padded hold form was not rebuilt.
The DRC deck ran on 94 of the 468 windows of each 900 MHz die and 77 of
384 of the derivative's, as before.
