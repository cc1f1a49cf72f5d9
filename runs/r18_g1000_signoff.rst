.. ----------------------------------------------------------------------------
.. r18_g1000_signoff.rst : 1000 MHz grade, first whole sign-off
.. ----------------------------------------------------------------------------

======================================
r18 Grade 1000 MHz, whole sign-off
======================================

1. Run
======

The layout of run r17, built by ``make GRADE=g1000 final`` at 8 threads,
went through the whole sign-off command with ``--record``, which wrote the
grade's figures into ``runs/signoff.csv``. It took 29 minutes. The own
checks ran with ``make GRADE=g1000 check-own``, and CI's steps of the grade
(``make g1000-check-floorplan g1000-early g1000-equivalence``) ran on the
same build. No setting changed against run r17.

2. Sign-off excerpt
===================

::

    PASS  bench        16 of 16 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  rtl          7 of 7 items passed, 471 s
    PASS  clocks       16 of 16 items passed, 1019 s
    PASS  mutants      2 of 2 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1263 s
    figures: bench_lookup_rate_pct=100 bench_hit_latency_max_cycles=5 synth_cells=40756 die_area_um2=44743
             core_area_um2=42897 cell_area_um2=8767.7 wire_length_um=5.0229e+05 power_mw=93.014 period_ns=1
             setup_slack_ns=0.026207 hold_slack_ns=0.01043
    SIGNOFF PASS djembe_ptw_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks and CI steps of the grade::

    clock_insertion_ps 282.7 limit 350.0 pass
    clock_skew_ps 71.7 limit 80.0 pass
    clock_slew not applicable: the constraints set no clock-path transition limit, so no slew was measured
    slvt_share_pct 2.9 limit 25.0 pass
    start_utilization_pct 46.01 target 46.0 +- 1.0 pass
    xprop_unknown_samples 0 in 600 core cycles after reset pass
    scan_chains_failed 0 of 17 pass
    floorplan check: 20 passed, 0 failed
    early: SIGNOFF PARTIAL djembe_ptw_g1000 (not signed off): 5 passed
    equivalence of the placed netlist: Verdict: EQUIVALENT (exit 0)

3. Worst paths
==============

``make GRADE=g1000 worst-paths`` lists the ten worst endpoints of each mode
and corner on the sign-off command's extraction. The worst setup paths are
AXI4 inputs into the read queue, as in the 900 MHz grade, now at +25.7 to
+28.3 ps. Functional mode, SS, setup::

    25.7 ps  axi_rvalid   -> u_axi_read.r_data_q[170]$_DFFE_PP_/D        19 pins
    25.7 ps  axi_rvalid   -> u_axi_read.r_data_q[169]$_DFFE_PP_/D        19 pins
    26.0 ps  axi_rvalid   -> u_axi_read.r_data_q[204]$_DFFE_PP_/D        19 pins
    26.1 ps  axi_rvalid   -> u_axi_read.r_data_q[173]$_DFFE_PP_/D        19 pins
    27.2 ps  axi_rvalid   -> u_axi_read.r_data_q[137]$_DFFE_PP_/D        19 pins
    27.3 ps  axi_rvalid   -> u_axi_read.r_data_q[168]$_DFFE_PP_/D        19 pins
    27.6 ps  axi_rvalid   -> u_axi_read.r_data_q[149]$_DFFE_PP_/D        21 pins
    28.0 ps  axi_arready  -> u_axi_read.queue_id_q[2]$_SDFFE_PP0P_/D     19 pins
    28.0 ps  axi_arready  -> u_axi_read.queue_id_q[1]$_SDFFE_PP0P_/D     19 pins
    28.3 ps  axi_arready  -> u_axi_read.queue_id_q[0]$_SDFFE_PP0P_/D     19 pins

Functional mode, SS, hold::

    31.8 ps  u_slot_table.complete_index_q[2]$_SDFF_PP0_/QN -> u_slot_table.fault_record_q[10]$_DFFE_PP_/SI
    33.9 ps  ring_in_data[6] -> u_ring_node.stage_data[6]$_DFF_P_/D
    34.3 ps  ring_in_data[5] -> u_ring_node.stage_data[5]$_DFF_P_/D

Functional mode, FF, hold (shift mode reads the same list)::

    10.4 ps  ring_in_data[6] -> u_ring_node.stage_data[6]$_DFF_P_/D
    10.8 ps  ring_in_data[5] -> u_ring_node.stage_data[5]$_DFF_P_/D
    12.1 ps  ring_in_data[0] -> u_ring_node.stage_data[0]$_DFF_P_/D
    12.8 ps  u_reg_bridge.u_response_sync.sync_stage[0]$_DFF_P_/QN -> u_reg_bridge.u_response_sync.sync_stage[1]$_DFF_P_/SI

Shift mode, SS, setup: the worst is +4.56 ns, a scan output path.

4. Figures against the 900 MHz base
===================================

The table compares the grade with the 900 MHz base of the release run r15,
each against its own targets, by the sign-off command unless an own check
is named.

=====================================  =============  =============
Figure                                 Base, r15      Grade, r18
=====================================  =============  =============
Clock period                           1.111 ns       1.000 ns
Synthesized cells                      40,753         40,756
Setup slack, func, SS                  +69.3 ps       +26.2 ps
Hold slack, worst corner               +12.6 ps       +10.4 ps
Standard-cell area                     8,718.7 um2    8,767.7 um2
Power on the workload, TT              83.76 mW       93.01 mW
Drop, VSS                              1.85%          1.66%
Drop, VDD                              1.28%          1.21%
Clock skew (sign-off)                  58.6 ps        53.0 ps
Clock insertion, latest (own check)    285.9 ps       282.7 ps
Clock skew (own check)                 70.0 ps        71.7 ps
Port skew, ``clk``                     22.8 ps        28.7 ps
SLVT share of cells (own check)        3.2%           2.9%
Line and branch coverage               100%, 99.8%    100%, 99.8%
Mutants caught                         29 of 30       29 of 30
=====================================  =============  =============

The drop on VSS is lower than the base's, at 11% more SRAM power, because
of the wider M8 straps of run r17. The SLVT share stays near 3%, so the
threshold mix was left to synthesis and repair. The hand-off views of the
grade were built by ``make GRADE=g1000 handoff`` and read back (the README
gives the result). The DRC deck ran on 94 of the die's 468 windows, as for
the base.
