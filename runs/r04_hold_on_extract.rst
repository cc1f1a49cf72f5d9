.. ----------------------------------------------------------------------------
.. r04_hold_on_extract.rst : hold repair on extracted wires, whole sign-off
.. ----------------------------------------------------------------------------

==============================================
r04 Hold repair on extracted wires, sign-off
==============================================

1. Change
=========

Run r03 missed hold by 0.7 ps at the fast corner on one scan input, because
hold had been repaired on global-route estimates. Hold is now repaired with
10 ps of margin after the clock tree and 15 ps at global route, and once more
after detailed routing on extracted wires (``flow/route_repair.tcl``), with the
new buffers routed in place. The M7 straps stand at a 10.8 um pitch, since at
21.6 um the VSS drop over the macro row read 2.29%.

2. Sign-off
===========

The whole sign-off command ran on this layout with ``--record``. Its groups
read as below (excerpt of the report).

::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    setup_slack_ns 0.0512   hold_slack_ns 0.0129
    clock_latency_ns 0.217  clock_skew_ns 0.032   clock_slew_ps 41.2
    port_skew_ns 0.016      ir_drop_pct 1.95      router_violations 0

The whole run ended as below, on the same synthesized netlist, DEF and GDS
(their checksums were taken before and after the run). Gate simulation ran
every bench run on the synthesized and the final netlist from three random
starts and from all ones.

::

    PASS  gatesim      24 of 24 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS djembe_ptw: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

3. Own checks
=============

``make check-own`` on the same layout::

    clock_insertion_ps 252.9 limit 350.0 pass
    clock_skew_ps 35.9 limit 80.0 pass
    slvt_share_pct 4.4 limit 25.0 pass        (LVT 7.1%, RVT 88.5%)
    start_utilization_pct 46.00 target 46.0 +- 1.0 pass
    xprop_unknown_samples 0 in 600 core cycles after reset pass
    scan_chains_failed 0 of 17 pass
    clock_slew_over 0 no limit set, nothing to measure

The constraints set no clock-path transition limit, so the clock slew script
measures nothing; sign-off's own clock-pin slew limit of 60 ps at the typical
corner is met at 41.2 ps.

4. Figures before and after
===========================

The table compares this run with r03.

==========================  ==========  ==========
Figure                      r03         r04
==========================  ==========  ==========
Setup slack, SS             +51.2 ps    +51.2 ps
Hold slack, worst corner    -0.7 ps     +12.9 ps
Clock insertion (sign-off)  217 ps      217 ps
Clock skew (sign-off)       31.6 ps     31.6 ps
Static drop, worst rail     1.95%       1.95%
Router violations           0           0
==========================  ==========  ==========

Other figures of r04: die 258.93 x 172.80 um, 40,753 synthesized cells,
53,607 placed cells with 9,105 um2 of cell area (51.4% of the core with macros),
power 83.9 mW on the workload (macros at 6 mW and 3 mW as the specification
states, so the figure is an estimate), VDD drop 1.66% and VSS drop 1.95%.

5. Weaknesses seen
==================

About 6,800 hold buffers went in, mainly for the macros' 50 ps hold and the
scan-in paths, which is a large share of the cell area. The VSS drop is within
0.05 points of its limit and hold slack is 12.9 ps. The placer does not keep
the tag compares in the TLB pin channels, since no region constraint holds
them there. Timing through the SRAMs rests on typical-only views derated by
10%, so it is an estimate.
