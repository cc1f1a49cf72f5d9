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

==================================  ========  ========  =====  =======
Class                               900 MHz   1000 MHz  Loss   Failing
==================================  ========  ========  =====  =======
Front-end inputs                    +113.9    +46.9     67.0   0
Front-end outputs                   +277.3    +210.3    67.0   0
Invalidation and event ports        +98.7     +37.7     61.0   0
AXI4 inputs into the read queue     +67.1     +17.1     50.0   0
AXI4 outputs                        +219.2    +169.2    50.0   0
Macro read data                     +218.8    +107.8    111.0  0
Macro inputs                        +217.5    +106.5    111.0  0
Registers into ``u_lookup``         +148.2    +37.2     111.0  0
Registers into ``u_slot_table``     +164.8    +53.8     111.0  0
Registers into ``u_replay_queue``   +161.2    +50.2     111.0  0
Registers into ``u_walker``         +142.0    +31.0     111.0  0
Registers into ``u_axi_read``       +195.1    +84.1     111.0  0
Registers into ``u_context_table``  +84.7     -26.3     111.0  14
Registers into ``u_regs``           +73.6     -37.4     111.0  6
==================================  ========  ========  =====  =======

A port path gets back the part of the budget that the grade returns (44 ps
at the front end, 50 ps at the invalidation and event ports, 61 ps at the
AXI4 port) and loses the 111 ps of period, and every other path loses the
full 111 ps. The merge compare (``u_lookup``, ``u_slot_table``,
``u_replay_queue``) and the read queue keep 31 to 84 ps. Only two classes
miss: the 32-bit event counters of the register file, whose carry chains
were synthesized for 1.111 ns, and the context table's result registers,
whose lookup was synthesized the same way. The sign-off command counts 12
missing endpoints where the flow's timer counts 20. All 20 are paths between
registers, which no port budget touches. OpenROAD's timer, run on the same
layout, extraction and constraints, agrees with the sign-off command. It
finds 6 missing endpoints in each class and the context table's worst at
-17.5 ps (+93.5 ps at 900 MHz). On that path the flow's timer gives 5.0 ps
more at an AO33x2 arc and 3.1 ps more at the AO32x1 ahead of the register,
with the same slew and load at both, and so counts 8 more endpoints of the
context table. The drop maps below show VSS at 2.05% at the supply pins of
the west TLB way and in the channel east of it, and VDD at 1.43% at a clock
buffer at the east edge. Power on the workload rises from 83.76 mW to
92.94 mW at TT.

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

Synthesis for 1.000 ns gave 40,765 cells against 40,762 at 1.111 ns, both
counts with the nine SRAMs, and met the period by its own estimate of the
layout. The near-equal counts hide a remapped netlist, and section 3 shows
that this remapping, and not the layout's repair, recovered the two classes.
The flow's timer read +7.8 ps after the tree's repair, +20.1 ps at global
route with 2 tracks of overflow left on 2 gcell edges, and +22.1 ps after
routing, with no violation left by the router. The sign-off command ran the
layout, power and timing groups with
``--only size,placement,macros,grid,routing,corners,parasitics,slack,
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

3. What recovered the two classes
=================================

The two synthesized netlists were compared cell by cell, and the paths of
both classes were timed with OpenROAD's timer (``openroad -no_init``, four
threads, the slow corner alone, the functional mode under the grade's
constraints, each layout's sign-off extraction read with ``read_spef``). The
base layout is that of run r15. The grade has two layouts, the one of this
run, which the sign-off command's run folder kept, and the one of run r17,
as rebuilt for release 1.3 with the same final DEF, whose stage databases
also give the figures before routing. The netlists are those of release 1.3,
with the same checksums as in this run.

Both netlists hold the same 13,582 registers, 158 clock gates and nine
SRAMs, and 27,013 against 27,016 other cells. The netlists that synthesis
writes after each of its 21 steps are the same for both periods through the
14th step and differ from the 15th on, before the cells are mapped. Summed
over cell types, the counts differ by 2,897 cells. Only 7,759 of the 27,013
cells keep their function and their whole fan-in back to registers and
ports, and none of the 192 counter bits and 60 result registers keeps its
input cone. The cones of the two classes are compared below, base first.
Depth is the number of cells on the longest path into a register.

===========================  ===============  ===============
Cones                        Counters         Results
===========================  ===============  ===============
Registers                    192              60
Cells                        1,061 / 1,076    1,535 / 1,570
Deepest cone                 34 / 31          19 / 17
Mean depth                   18.0 / 16.3      17.7 / 16.2
Shallower, deeper, same      132, 41, 19      57, 1, 2
SLVT cells                   50 / 106         16 / 89
LVT cells                    138 / 147        30 / 74
===========================  ===============  ===============

Synthesis thus rebuilt the cones and chose faster cells for them. To weigh
the two, both netlists were timed again with every cell replaced by the
smallest RVT cell of its function. The worst counter path then gains 12 ps
(-363.7 against -351.5 ps) and the worst context-table path 11 ps (-201.7
against -190.7 ps), where the netlists as synthesized gain 94 and 89 ps.
Some bits gain more from the structure alone, counter 0 bit 30 by 127 ps and
counter 1 bit 31 by 152 ps, while ``result_host_root[3]`` loses 30 ps. At
the worst path of each class most of the gain therefore comes from the drive
and threshold that synthesis chose for 1.000 ns.

The worst slack of each class at each step of the two builds is listed
below, in ps at 1.000 ns. The synthesized netlists are timed without wires
and with ideal clocks, the stage databases with the placement estimate of
the wires, and the routed layouts on the sign-off extraction. The base's
stages were repaired for 1.111 ns and the grade's for 1.000 ns.

================================  ========  ========  ========  ========
Step                              Counters            Results
--------------------------------  ------------------  ------------------
\                                 Base      Grade     Base      Grade
================================  ========  ========  ========  ========
Synthesized netlist               -1.1      +93.0     +56.9     +145.7
Placed, before setup repair       -17.1     +56.4     +22.9     +93.4
Clock tree built                  -54.6     +53.3     -31.7     +34.8
Repair behind the tree            -72.4     +51.1     -52.2     +49.4
Routed, r15 and r17               -37.2     +32.9     -17.5     +57.5
Routed, r16                       n/a       +37.2     n/a       +57.6
================================  ========  ========  ========  ========

The grade's classes met before its first setup repair ran, and that repair
moved them by -2.2 and +14.6 ps. The base's repair behind the tree, which
aimed at 1.111 ns, took 17.8 and 20.5 ps from these paths, since they had
margin at that period. The paths that missed on the base layout are compared
below with the grade's worst of each class. Gates counts the cells between
the two registers on the routed path, base to r17.

=================================  ======  ======  ======  ========
Endpoint                           Base    r16     r17     Gates
=================================  ======  ======  ======  ========
``g_counter[0].value[30]``         -37.2   +57.0   +93.9   34 to 25
``g_counter[1].value[31]``         -29.7   +100.4  +80.8   29 to 27
``g_counter[2].value[30]``         +0.7    +108.9  +32.9   33 to 27
``result_guest_root[14]``          -17.5   +67.4   +91.0   21 to 15
``result_guest_root[1]``           -15.1   +102.3  +77.7   21 to 18
``result_host_root[3]``            +4.8    +57.6   +57.5   16 to 18
=================================  ======  ======  ======  ========

The first and last cells of counter 0 bit 30, on the base layout and on the
layout of run r17, read::

     4    2.6   55.9  103.1  333.1 ^ u_regs.g_counter[0].value[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.8   20.0   24.3 1193.8 ^ _46018_/Y (AO221x1_ASAP7_75t_L)
                            1156.6   data required time
                             -37.2   slack (VIOLATED)

     4    2.6   53.1  101.9  334.4 v u_regs.g_counter[0].value[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.6   19.5   57.1 1080.4 v _46279_/Y (AO331x1_ASAP7_75t_R)
                            1174.4   data required time
                              93.9   slack (MET)

Wires take 6 to 7 ps of each counter path and 10 to 19 ps of each
context-table path in every layout. The repair of every layout changed the
threshold or size of many cells on these paths (15 of 34 on counter 0 bit 30
of the base, 12 of 25 in run r17) and put up to three buffers on the
context-table paths. The grade's repair also rebuilt small parts of the
cones (30 cells of the counter cones and 17 of the context table's in run
r17, 113 and 11 in this run, and none to three on each path above), which
the base's did not, but the two classes had met before it ran. The cause
given in section 1 therefore stands. The fix is synthesis for 1.000 ns,
which rebuilt and resized the cones of both classes, and the layout stages
kept that gain rather than made it.

Not compared: hold, the fast corner and the shift mode. The base netlist was
not laid out with the repair at 1.000 ns, so whether the layout's repair
alone would close the -17.1 ps of the placed base netlist is not known. The
stage databases of this run were not kept, so the stage figures come from
the layout of run r17, which differs from this run only in the M8 straps.
The netlists with uniform cells were timed only, and the difference between
the two timers on the AO33x2 and AO32x1 arcs is not explained. Sections 1
and 2 were corrected and this section added after the record was first
written, because the earlier text rested the recovery by synthesis on the
two cell counts alone and gave port budgets as the reason for the sign-off
command's lower count of missing endpoints.

4. Figures before and after
===========================

The table compares the base layout under the grade's constraints with the
grade's first layout, by the sign-off command.

=====================================  =============  =============
Figure                                 Base at 1 GHz  r16
=====================================  =============  =============
Synthesized cells, SRAMs included      40,762         40,765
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
the antenna check. The build folder of r16 was not kept, since run r17
rebuilt it from the floorplan on. Its routed layout and extraction remain in
the sign-off command's run folder, where section 3 timed them.
