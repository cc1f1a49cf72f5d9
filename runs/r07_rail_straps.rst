.. ----------------------------------------------------------------------------
.. r07_rail_straps.rst : M5 straps every 5.4 um, whole sign-off of the base
.. ----------------------------------------------------------------------------

==============================================
r07 Rail straps every 5.4 um, sign-off of the base
==============================================

1. Change
=========

Run r06 failed static drop on both rails at strong clock buffers at row ends
beside macros. The M5 straps now cross the 18 nm rails every 5.4 um for each
net instead of 10.8 um (``flow/grid.tcl``), which halves the longest rail
run from a cell to its strap. The grid script also lost a second M8 strap
command that the grid generator had dropped without a message in every
earlier run, so the built mesh is unchanged above M5. The layout carries the
spare gates and the hold changes of run r06. The layout was built from
commit 9e3bcb6.

2. Sign-off
===========

The whole sign-off command ran on this layout with ``--record``
(excerpt of its report)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 13 (all): rtl/ptw_clock_gate.sv:12: ... u_context_table.g_entry[11].g_word[2].u_gate.u_gate
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: cell_area_um2=8718.7 power_mw=83.762 setup_slack_ns=0.069272 hold_slack_ns=0.01256
    SIGNOFF PASS djembe_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop items read::

    drop/VDD 1.2837 % (at most 2), 8.99 mV at clkbuf_5_15__f_clk (244.728, 22.41)
    drop/VSS 1.8474 % (at most 2), 12.9 mV at u_lookup.u_tlb_way0.u_macro (11.816, 44.064)

3. Figures before and after
===========================

The table compares this run with the base of run r04. Slack is the sign-off
command's, on its extraction, with 5% OCV.

=====================================  ===========  ===========
Figure                                 r04          r07
=====================================  ===========  ===========
Hold buffers and delay cells           6,802        1,486
Placed cells (sign-off count)          53,607       49,016
Standard-cell area                     9,104.5 um2  8,718.7 um2
Power on the workload, TT              83.90 mW     83.76 mW
Drop, VDD                              1.66%        1.28%
Drop, VSS                              1.95%        1.85%
Setup slack, func, SS                  +51.2 ps     +69.3 ps
Setup slack, func, FF                  n/r          +252.2 ps
Setup slack, shift, SS                 +4.6 ns      +4.59 ns
Hold slack, func and shift, FF         +12.9 ps     +12.6 ps
Hold slack, func and shift, SS         n/r          +34.2 ps
Clock insertion, mean at SS            217 ps       227 ps
Clock skew (sign-off)                  31.6 ps      58.6 ps
Clock slew at TT                       41.2 ps      30.1 ps
Port skew, clk                         16 ps        22.8 ps
Wire length                            456,021 um   493,095 um
=====================================  ===========  ===========

The skew rises because the macros are now clocked one tree buffer ahead of
their registers, which the sign-off counts; it stays within the 80 ps target.
The wire length rises with the scan chains cut leaf by leaf.

4. Hold buffers by endpoint class
=================================

``make hold-buffers`` on the final database gives the classes below.

=======================================  =====
Endpoint class (r07)                     Count
=======================================  =====
Register data input (D)                    744
Scan input (SI)                            259
Line buffer write data                     198
Guest walk cache write data                148
Host walk cache write data                  72
Logic gate input                            38
Walk cache address, enables, others         27
Total                                    1,486
=======================================  =====

The register data inputs are mostly fed from input ports (376 of a sample
of 400 in run r06), whose 0 ps minimum input delay needs about 20 ps of
delay. The 418 buffers before the write data of the walk caches and the
line buffer were not traced further; they rose from 13 in the step of run
r06 without delay cells, so the delay cells' placement by the repair may be
their cause, which is left open.

5. Worst paths
==============

``make worst-paths`` lists the ten worst endpoints of each mode and corner
on the sign-off command's extraction (``flow/report_worst_paths.tcl``), one
corner a session. The slacks read up to 2.2 ps lower than the sign-off's,
because the flow's constraints take the port budgets from one reference
register. The ECO runs are compared with these lists. Functional mode, SS,
setup::

    67.1 ps  axi_rvalid   -> u_axi_read.r_error_q$_SDFFE_PP0P_/D          15 pins
    68.8 ps  axi_arready  -> u_axi_read.queue_line_q[27]$_DFFE_PP_/D      25 pins
    69.0 ps  axi_arready  -> u_axi_read.queue_line_q[30]$_DFFE_PP_/D      25 pins
    69.0 ps  axi_arready  -> u_axi_read.queue_line_q[14]$_DFFE_PP_/D      25 pins
    69.4 ps  axi_arready  -> u_axi_read.queue_line_q[22]$_DFFE_PP_/D      25 pins
    69.5 ps  axi_arready  -> u_axi_read.queue_line_q[19]$_DFFE_PP_/D      25 pins
    69.7 ps  axi_arready  -> u_axi_read.queue_line_q[31]$_DFFE_PP_/D      25 pins
    70.2 ps  axi_arready  -> u_axi_read.queue_line_q[17]$_DFFE_PP_/D      25 pins
    71.6 ps  axi_rvalid   -> u_axi_read.r_data_q[203]$_DFFE_PP_/D         17 pins
    72.1 ps  axi_rvalid   -> u_axi_read.r_data_q[196]$_DFFE_PP_/D         17 pins

Functional mode, FF, hold (shift mode reads the same list)::

    12.6 ps  scan_in[16]                               -> u_reg_bridge.ring_response_data[25]/SI
    13.7 ps  u_event_queue.g_entry[1].record[123]/QN    -> u_event_queue.g_entry[0].record[103]/SI
    13.7 ps  u_walker.step_slot_q[3]/QN                 -> u_walker.step_slot_q[4]/SI
    14.0 ps  u_event_queue.g_entry[3].record[123]/QN    -> u_event_queue.g_entry[1].record[58]/SI
    14.2 ps  u_event_queue.g_entry[3].record[2]/QN      -> u_event_queue.g_entry[1].record[13]/SI
    14.2 ps  u_slot_table.g_slot_bank[15].outcome_bank_q[27]/QN -> g_slot_bank[8].outcome_bank_q[3]/SI
    14.3 ps  u_lookup.l2_kind_q[1]/QN                   -> u_lookup.l2_kind_q[3]/SI
    14.8 ps  u_slot_table.g_slot_bank[20].outcome_bank_q[33]/QN -> g_slot_bank[22].outcome_bank_q[32]/SI
    14.8 ps  u_replay_queue.g_entry[13].request_bank_q[29]/QN -> g_entry[3].request_bank_q[75]/SI
    15.0 ps  u_walker.g_state[9].state_bank_q[32]/QN    -> u_walker.g_state[18].state_bank_q[47]/SI

The worst setup paths in functional mode at FF start at ``axi_arready``
with 252 ps, and in shift mode at SS the scan outputs have 4.56 ns. Every
worst hold path ends on a scan input, at 12.6 ps to 15 ps; the first
functional data input follows at 37 ps at SS. The four lists are in
``build/flow/reports/paths_*.txt`` after ``make worst-paths``.

6. Drop and the margin left for the changes
===========================================

The drop maps below give the worst drop of each 5.4 um tile, scaled to the
2% limit (14 mV), with macros dark. VSS is worst at the pins of the TLB way
at the west edge, which lies 25 um from the nearest VSS bump column and
draws its 6 mW through its own M5 straps. VDD is worst at a clock buffer in
the line buffer's corner.

.. image:: r07_drop_vss.png
   :width: 600

.. image:: r07_drop_vdd.png
   :width: 600

Revision eco1 adds about 60 gates and eco2 24 flops and about 60 gates, at
the slot table and the write-enable drivers near the middle of the band. At
the average of this run (9.7 mW over 49,000 cells, 1.1 uW a flop), that is
under 0.1 mW for either change, 0.1% of the block's power, placed away from
both worst points. The VSS margin of 0.15 points (1.1 mV) is therefore
enough for both revisions on the frozen grid.

7. Placement and density
========================

The placement picture shows registers in blue, logic in green, hold buffers
and delay cells in orange, clock cells in red, spare gates in yellow and the
macros in grey. The density picture gives the standard-cell area of each
5.4 um tile as a share of the tile, blue for empty to red for full; the
fullest tile holds 78%.

.. image:: r07_placement.png
   :width: 600

.. image:: r07_density.png
   :width: 600

8. Open points
==============

One mutant of the sign-off draw survives: the clock of one context word's
clock gate inverted. It moves a context write half a cycle earlier, which
the interface leaves free (a walk in the cycle of the write may see the old
or the new value), so no bench from the interface can see it; the test plan
lists it. Timing through the SRAMs rests on typical-only views derated by
10%, so it is an estimate.
