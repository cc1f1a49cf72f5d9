.. ----------------------------------------------------------------------------
.. r16_g1000_start.rst : 1000 MHz grade, starting report and first layout
.. ----------------------------------------------------------------------------

=====================================================
r16 Grade 1000 MHz, starting report and first layout
=====================================================

1. Starting report
==================

Before any change the released base layout (run r15, the DEF checksum of
run r11) was timed against the grade's constraints and analysed for drop
with the grade's SRAM power. The sign-off command ran its timing, power and
drop groups on that layout with ``signoff run signoff/djembe_ptw_g1000.toml
-D layout=build --only corners,parasitics,slack,clocks,electrical,power,ir``,
and ``make GRADE=g1000 path-classes`` read the base's database and
extraction under both grades' constraints. Excerpt of the sign-off report::

    FAIL  slack        35 of 36 items passed, 192 s
            fail setup/func/SS: -0.037221 ns (at least 0), u_regs.g_counter[0].value[1]$_SDFFE_PP0P_/QN
                 to u_regs.g_counter[0].value[30]$_SDFFE_PP0P_/D; 12 of 28483 endpoints miss, by 0.1799 ns in all
    PASS  power        4 of 4 items passed, 419 s
    FAIL  ir           1 of 2 items passed, 595 s
            fail drop/VSS: 2.05 % (at most 2), 14.3 mV at u_lookup.u_tlb_way0.u_macro (11.816, 44.064)

The loss by class of path is listed below. Each figure is the worst setup
slack of the class in the functional mode at SS, by the flow's timer on the
sign-off command's extraction of the base, in ps. The failing column counts
the endpoints that miss under the grade's constraints.

=================================  ========  ========  =====  =======
Class                              900 MHz   1000 MHz  Loss   Failing
=================================  ========  ========  =====  =======
Front-end inputs                   +113.9    +46.9     67.0   0
Front-end outputs                  +277.3    +210.3    67.0   0
Invalidation and event ports       +98.7     +37.7     61.0   0
AXI4 inputs into the read queue    +67.1     +17.1     50.0   0
AXI4 outputs                       +219.2    +169.2    50.0   0
Macro read data                    +218.8    +107.8    111.0  0
Macro inputs                       +217.5    +106.5    111.0  0
Registers into ``u_lookup``        +148.2    +37.2     111.0  0
Registers into ``u_slot_table``    +164.8    +53.8     111.0  0
Registers into ``u_replay_queue``  +161.2    +50.2     111.0  0
Registers into ``u_walker``        +142.0    +31.0     111.0  0
Registers into ``u_axi_read``      +195.1    +84.1     111.0  0
Registers into ``u_context_table`` +84.7     -26.3     111.0  14
Registers into ``u_regs``          +73.6     -37.4     111.0  6
=================================  ========  ========  =====  =======

A port path gets back the part of the budget that the grade returns (44 ps
at the front end, 50 ps at the invalidation and event ports, 61 ps at the
AXI4 port) and loses the 111 ps of period, and every other path loses the
full 111 ps. The merge compare (``u_lookup``, ``u_slot_table``,
``u_replay_queue``) and the read queue keep 31 to 84 ps. Only two classes
miss: the 32-bit event counters of the register file, whose carry chains
were synthesized for 1.111 ns, and the context table's result registers,
whose lookup was synthesized the same way. The sign-off command counts 12
missing endpoints where the flow's timer counts 20, since it takes the port
budgets at each corner from the register nearest the mean clock arrival.
The drop maps below show VSS at 2.05% at the supply pins of the west TLB
way and in the channel east of it, and VDD at 1.43% at a clock buffer at
the east edge. Power on the workload rises from 83.76 mW to 92.94 mW at TT.

.. image:: r16_g1000_start_drop_vss.png
   :width: 45%

.. image:: r16_g1000_start_drop_vdd.png
   :width: 45%

2. First layout of the grade
============================

Cause and fix. The timing loss lies in logic synthesized for the slower
clock, so the grade is synthesized for 1.000 ns from the same RTL. The
floorplan sizes the core for 46% utilization of the synthesized netlist,
which gave a die 258.984 um wide from the grade's 6,946 um2 of cells,
outside the outline of the 900 MHz grade. The grade's settings file
(``flow/settings_g1000.tcl``) therefore gives the floorplan the 900 MHz
core, 254.61 x 168.48 um, and the utilization is reported: 46.01%. Every
other stage runs as for the 900 MHz grade, with the grade's constraints.

Synthesis for 1.000 ns gave 40,765 cells (40,762 at 1.111 ns) and met the
period by its own estimate of the layout. The flow's timer read +7.8 ps
after the tree's repair, +20.1 ps at global route with 2 tracks of overflow
left on 2 gcell edges, and +22.1 ps after routing, with no violation left
by the router. The sign-off command ran the layout, power and timing groups
with ``--only size,placement,macros,grid,routing,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,power,ir,goals``::

    PASS  slack        36 of 36 items passed, 207 s
    PASS  routing      6 of 6 items passed, 350 s
    FAIL  ir           1 of 2 items passed, 644 s
            fail drop/VSS: 2.0457 % (at most 2), 14.3 mV at u_lookup.u_tlb_way0.u_macro (11.816, 44.064)
    PASS  clocks       16 of 16 items passed, 918 s
    PASS  sdc          21 of 21 items passed, 918 s
    SIGNOFF FAIL djembe_ptw_g1000 (not signed off): 14 passed; failed: ir, goals

The goals group failed only because the bench, which measures the lookup
rate and the hit latency, was not in the run. The worst setup path is
``axi_arready`` into the read queue (``u_axi_read.queue_id_q[6]``) at
+23.0 ps, and the worst hold path a ring input at FF, +10.0 ps. The drop on
VSS is unchanged, since the grid is the 900 MHz grade's, and is taken up in
run r17.

3. Figures before and after
===========================

The table compares the base layout under the grade's constraints with the
grade's first layout, by the sign-off command.

=====================================  =============  =============
Figure                                 Base at 1 GHz  r16
=====================================  =============  =============
Synthesized cells                      40,762         40,765
Setup slack, func, SS                  -37.2 ps       +23.0 ps
Missing setup endpoints                12             0
Hold slack, worst corner               +12.6 ps       +10.0 ps
Standard-cell area                     8,718.7 um2    8,762.6 um2
Power on the workload, TT              92.94 mW       93.04 mW
Drop, VSS                              2.05%          2.05%
Drop, VDD                              1.43%          1.38%
Clock skew (sign-off)                  58.6 ps        58.6 ps
Clock latency, mean (sign-off)         227.2 ps       224.6 ps
=====================================  =============  =============

Not run on either layout: the function groups, the proofs, DRC, LVS and
the antenna check. The layout of r16 was not kept, since run r17 rebuilt
the same folder from the floorplan on.
