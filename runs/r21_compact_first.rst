.. ----------------------------------------------------------------------------
.. r21_compact_first.rst : compact derivative, first layout and sign-off
.. ----------------------------------------------------------------------------

==============================================
r21 Compact derivative, first layout
==============================================

1. Cause and fix
================

The compact derivative takes the base's synthesized netlist (40,753 cells,
the same nine SRAMs) into a core of 233.118 x 153.90 um at 55% starting
utilization, 16% less die than the base. The base's row with the line
buffer and its channel needs 254.2 um, so the line buffer cannot stay in the
row, and the plan's fallback corner would put its pins 51 to 63 um from the
R pins. The floorplan was therefore designed from the data flow, as
specification section 17 derives:

* The eight 256x128 ways keep the base's row, positions and orientations,
  so the TLB ways stay nearest the front-end pins.
* The line buffer stands mirrored in the band's south-east corner at
  (189.216, 87.168) um, one halo above the row, its pins facing a clear
  channel of 12.812 um at the east edge (``line_buffer_place`` and
  ``line_buffer_channel`` in ``flow/settings_compact.tcl``).
* Every edge keeps the base's pin order and layers (``flow/pins_ordered.tcl``).
  The 256 R data pins face the line buffer's write data, the rest of R
  follows above them and the 72 AR pins lie above the line buffer.
* The bump feed points follow the base's array rule over the smaller die,
  90 VDD and 72 VSS points (``signoff/djembe_ptw_compact.bumps.toml``).
* The placer's target density is 0.70, above the band's padded density.
* Each SRAM clock pin is driven by a BUFx12f of its own beside the pin, fed
  from the net above the nearest register leaf, so that the pin and that
  net meet the clock-path transition limit of 55 ps at SS
  (``macro_clock_driver``). Section 2 of run r20 shows the base's shared
  nets at up to 124.3 ps and its macro pins at up to 101.3 ps.

Nothing else changed against the base's stages. The layout was built by
``make GRADE=compact final`` at 8 threads, and a rebuild gave the same final
DEF. The base, ``eco1``, ``eco2`` and the 1000 MHz grade, rebuilt with the
changed scripts, kept the DEFs of runs r15 and r18.

2. Gates before detailed routing
================================

The static drop was estimated on the floorplan before placement with
``make GRADE=compact floorplan-drop``, which reads high by about 0.1 point
on VSS and 0.3 point on VDD on the base::

    floorplan_drop VDD 1.57% 10.98 mV at (96.488, 44.064) near u_lookup.u_tlb_way3.u_macro, within the 2.0% limit, 119.6 mA from 90 feed points (estimate)
    floorplan_drop VSS 1.95% 13.66 mV at (11.816, 44.064) near u_lookup.u_tlb_way0.u_macro, within the 2.0% limit, 119.6 mA from 72 feed points (estimate)

The placer estimated +83.3 ps of setup slack (+64.7 ps on the base) at
59.3% utilization. A trial global route of the placement
(``make GRADE=compact trial-route``) left no overflow on any layer, with
18.6% of the routing resources used against 15.1% on the base, and 550
routing tiles of 2.16 um above 90% outside the macros against 441. The
same route after the clock tree and its repair
(``TRIAL_STAGE=4_2_cts_repair``) used 21.4% (base 16.9%) with 738 tiles
above 90% (base 510), and again no overflow. The flow's own global route
ended with one track of overflow on one gcell edge, as the base's does, and
detailed routing left no violation. The congestion maps of both trial
routes follow, placement first, with the macros in grey.

.. image:: r21_compact_congestion_place.png
   :width: 45%

.. image:: r21_compact_congestion_tree.png
   :width: 45%

The colour runs from green at 35% of a tile's capacity through yellow at
70% to red at 100%. The hottest tiles lie in the band above TLB ways 1 to
3 and along the row's top above the host cache pair. The channel beside
the line buffer's pins reaches about 85%, and the area east of the row
under the line buffer stays near 40%.

3. Sign-off excerpt
===================

The whole sign-off command ran on the layout (``signoff run
signoff/djembe_ptw_compact.toml``), then the recorded groups with
``--record``, which wrote the derivative's rows into ``runs/signoff.csv``.
The first run failed only its record item, since the table had no row for
the derivative yet::

    PASS  slack        36 of 36 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  rtl          7 of 7 items passed, 728 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  routing      6 of 6 items passed, 913 s
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  ir           2 of 2 items passed, 1246 s
    PASS  gatesim      24 of 24 items passed, 1809 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for djembe_ptw_compact: run once with --record, and commit it
    figures: bench_lookup_rate_pct=100 bench_hit_latency_max_cycles=5 synth_cells=40753 die_area_um2=37567
             core_area_um2=35877 cell_area_um2=8733.5 wire_length_um=4.9888e+05 power_mw=84.099 period_ns=1.111
             setup_slack_ns=0.036447 hold_slack_ns=0.010876
    SIGNOFF FAIL djembe_ptw_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The drop items read 1.857% on VSS (13.0 mV at the west TLB way's supply
pins, 11.8, 44.1 um) and 1.257% on VDD (8.8 mV at TLB way 3). The floorplan
estimate was 0.09 and 0.31 point high. The own checks on the layout
(``make GRADE=compact check-own``)::

    clock_insertion_ps 263.9 limit 350.0 pass
    clock_skew_ps 35.6 limit 80.0 pass
    clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 53.8 ps against 55.0 ps (slow func clk) pass
    slvt_share_pct 3.6 limit 25.0 pass
    start_utilization_pct 55.00 target 55.0 +- 1.0 from flow/settings_compact.tcl pass
    xprop_unknown_samples 0 in 600 core cycles after reset pass
    scan_chains_failed 0 of 17 pass

CI's steps of the derivative on the same build
(``make GRADE=compact check-floorplan check-floorplan-fails early
equivalence``) gave::

    floorplan check: 28 passed, 0 failed
    FAIL  line_buffer                band's south-east corner, R0, 1.008 um above the row, 2.028 um from the east edge
    FAIL  buffer_channel             2.028 um from the pin face to the core's east edge, at least 12.3 um
    FAIL  buffer_pin_face            0 of 521 signal pins on the east face
    FAIL  macro_halos                298 cells in the 1 um halos on macro backs and tops
    FAIL  pin_order                  west pin 192 is {fe_req_valid M6}, the base has {fe_req_ready M6}
    floorplan check rejects the bad floorplan, as it must
    early: SIGNOFF PARTIAL djembe_ptw_compact (not signed off): 5 passed
    Verdict: EQUIVALENT (exit 0)

The clock-slew check read every pin of both clock networks in the three
corners and both modes (16,926 pins of ``clk``: 1 port, 3,230 buffer, 316
clock gate, 13,370 register and 9 macro pins). At SS the worst pin of each
kind is::

    worst buffer      53.8 ps  over     0  clkbuf_1_0__f__15012_/A
    worst gate        53.1 ps  over     0  u_walker.g_state[19].u_state_gate.u_gate/GCLK
    worst register    41.9 ps  over     0  u_context_table.g_entry[11].pasid[9]$_SDFF_PP0_/CLK
    worst macro       26.2 ps  over     0  u_host_cache.u_way0.u_macro/clk

The worst pins are the inputs of the first buffers behind one clock gate of
the walker, 1.2 ps inside the limit. The macro pins, which reach 101.3 ps on
the base's shared nets, read 26.2 ps at SS and 14.8 ps at FF.

4. Worst paths
==============

``make GRADE=compact worst-paths`` lists the ten worst endpoints of each
mode and corner on the sign-off extraction. As on the base, the worst setup
paths at SS are AXI4 inputs into the read queue, now at +35.8 ps against
+69.3 ps. Functional mode::

    SS setup   35.8 ps  axi_arready -> u_axi_read.queue_id_q[11]$_SDFFE_PP0P_/D           21 pins
    SS setup   36.5 ps  axi_arready -> u_axi_read.queue_line_q[10]$_DFFE_PP_/D            23 pins
    FF setup  238.0 ps  axi_arready -> u_axi_read.queue_line_q[6]$_DFFE_PP_/D             21 pins
    SS hold    25.7 ps  u_walker.step_slot_q[1]$_SDFF_PP0_/QN -> u_guest_cache.fill_set_q[2]$_DFFE_PP_/SI   2 pins
    FF hold    10.9 ps  u_walker.step_slot_q[1]$_SDFF_PP0_/QN -> u_guest_cache.fill_set_q[2]$_DFFE_PP_/SI   2 pins
    FF hold    11.7 ps  ring_in_data[0] -> u_ring_node.stage_data[0]$_DFF_P_/D            5 pins

Shift mode::

    SS setup 4605.2 ps  u_lookup.l3_page_q[65]$_DFF_P_/QN -> scan_out[0]                  9 pins
    FF setup 4761.5 ps  u_lookup.l3_page_q[65]$_DFF_P_/QN -> scan_out[0]                  9 pins
    FF hold    10.9 ps  u_walker.step_slot_q[1]$_SDFF_PP0_/QN -> u_guest_cache.fill_set_q[2]$_DFFE_PP_/SI   2 pins

The AXI4 input paths lose 34 ps against the base. They were not compared
cell by cell with the base's, so the share of the smaller band, the moved
R and AR pins and the line buffer's corner in that loss is not known.

5. Figures before and after
===========================

The table compares the base of run r19 with the derivative, by the sign-off
command unless a line names the own checks or the trial route.

=====================================  ===========  ===========
Figure                                 Base, r19    r21
=====================================  ===========  ===========
Die area                               44,743 um2   37,567 um2
Core                                   254.61 x     233.118 x
                                       168.48 um    153.90 um
Starting utilization (own check)       46.00%       55.00%
Final utilization                      50.5%        60.4%
Cell area                              8,718.7 um2  8,733.5 um2
Hold cells (``hold*``)                 1,486        1,612
Wire length                            493,095 um   498,882 um
Trial route usage at placement         15.1%        18.6%
Tiles above 90% at placement           441          550
Setup slack, func, SS                  +69.3 ps     +36.4 ps
Hold slack, worst corner               +12.6 ps     +10.9 ps
Power on the workload, TT              83.76 mW     84.10 mW
Drop, VSS                              1.85%        1.86%
Drop, VDD                              1.28%        1.26%
Insertion, SS (own check)              285.9 ps     263.9 ps
Skew, SS (own check)                   70.0 ps      35.6 ps
Worst clock-path slew, SS (own check)  124.3 ps     53.8 ps
Worst macro clock pin, SS (own check)  101.3 ps     26.2 ps
=====================================  ===========  ===========

The base's clock-path figures are those of run r20, which measured the base
against the limit that it was not built for. Power and drop rest on
typical-only SRAM views and are estimates. The placement follows (registers
blue, logic green, hold cells orange, clock red, spares yellow), and then
the drop maps of VSS and VDD on the scale of the 14 mV limit.

.. image:: r21_compact_placement.png
   :width: 60%

.. image:: r21_compact_drop_vss.png
   :width: 45%

.. image:: r21_compact_drop_vdd.png
   :width: 45%

Not run on this layout before the release run: the hand-off views' sign-off
verdict (their read-back of timing and views passed, and their check of the
signed-off GDS failed because the layout had been rebuilt after the sign-off
run, with the same DEF).
