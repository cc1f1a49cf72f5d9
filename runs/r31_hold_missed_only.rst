.. ----------------------------------------------------------------------------
.. r31_hold_missed_only.rst : hold repair of failing ends, five layouts rebuilt
.. ----------------------------------------------------------------------------

==============================================================
r31 Hold repair of failing ends only, the five layouts rebuilt
==============================================================

1. Change
=========

Run r28 found that every hold repair of the layout flow padded ends that
already met its margin, and that the HB delay cells, free for the whole of
each repair stage, went into about 400 port input first stages of every
layout through setup repair and sizing. Each configuration now has a hold
form (``HOLD_FORM_*`` in the Makefile). Under the ``missed`` form, which all
five take, every hold call repairs only the ends under its margin, the HB
cells are free only inside a hold call, and each call logs the ends under
the margin before it, the buffers inserted and the worst hold after. The
``padded`` form is release 1.6's calls, and it rebuilt the derivative's
release 1.6 stage DEFs byte for byte, ``6_final`` (``6fdf27bd``) included.
The revisions take the base's form.

The route repair, the clock repair and the revisions' layout change cells
or wires after their last hold call, so each ends with a stage-end check
(``flow/hold_check.tcl``). It loads the saved database in a run of its own,
extracts, buffers the ends under 5 ps (and the macro inputs under 10 ps
after the clock repair and in the revisions) with every other cell held,
places and routes the buffers, extracts again, and fails where any end
stays under its margin after three rounds. ``make hold-check-fails`` shows
it failing on the base's routed database before the repair on extracted
wires, allowed no repair round::

    hold: 5_2_route check 1: 8 ends under 5.0 ps, worst hold 1.9 ps
    Error: hold_check.tcl, 39 hold: 5_2_route leaves 8 ends under 5.0 ps
    hold check rejects the database, as it must

The tree and scan order became a make step of their own, so that a change
of the repair behind the tree keeps them. The margins stay at 5 ps and
10 ps on the macro inputs, as run r30 measured.

2. Iterations
=============

The first build under the new form failed at ``eco1``'s edit, whose splice
found no base net carrying ``u_slot_table.slot_page_match[10]``. With the
HB cells barred, the setup repair behind the tree had rebuilt the cone of
that kept net into a complex gate. The repair stages now hold the RTL's
kept nets (``slot_region_match``, ``slot_page_match`` and
``slot_guest_past_level2_net``, 72 nets) by dont_touch and let them go
before saving.

The base's next layout failed its clock repair. The port's net ``clk``
read just over the stage's 51 ps target at the root buffer's input, so
every driver below the root waited for it, and ``clknet_leaf_0_clk`` ended
at 55.1 ps. Letting the root split put copies on the port's net (107.9 ps
for a copy among the loads, 60.0 ps for three beside the root), and
keeping the root to resizes left the root's own net over the limit (57.0
and 58.4 ps) once copies of the drivers below it stood among their loads.
The clock repair now gives the root at most one copy, beside it, and a copy
of a driver on the root's net, or one whose input wire puts the net above
over the target, also stands beside its driver. The base's repair then
changed cells in four passes and the grade's in three.

The stage-end check first ran inside the clock repair's own run, where
it found no end under the margin, while the revision's layout run on the same
saved base read its worst hold at 2.7 ps and 33 macro inputs under 10 ps.
Run r30 traced that to the load of zero that the stage left on its SRAM
driver nets. The check now loads the saved database afresh (where it still
buffered 3 ends and 39 macro inputs of the base), and the clock repair then
set no load on those nets. After both changes the clock repair's own
reading of the macro inputs agrees with the check's, with 0 macro inputs
under 10 ps on the base and the grade.

3. Stages before the repair behind the tree
===========================================

Every stage DEF from the floorplan to the scan order kept the checksum
that run r30 recorded, on the base, the grade and the derivative. The
synthesized netlist kept ``0e200054``. The stages from the repair behind
the tree on are new, as listed below (MD5, first eight digits).

==================  ========  ========  ========
Stage DEF           Base      g1000     Compact
==================  ========  ========  ========
4_2_cts_repair      318631e8  5da3be1e  e6bfaab1
5_1_global_route    639635c0  a87cb811  c174e015
5_2_route           8c69584c  b10afda7  38d9b8b3
5_3_route_repair    37a09fcb  b448bca1  6acada25
6_final             f19029fd  4b713180  69b8c9a5
7_clock_repair      e2edf89a  6a8564c7  n/a
==================  ========  ========  ========

The revisions' final DEFs are ``c8117b47`` (``eco1``) and ``43b3368e``
(``eco2``). ``eco1``'s frozen table is unchanged, and ``eco2``'s, written
again by its layout step and read by ``checks/frozen_names.py`` (45
exceptions, each a cell removed from the start or added to it), gains one
cell that its edit now removes.

The README's picture, ``r31_base_placement.png``, is the rebuilt base
after its clock repair, drawn by ``flow/layout_maps.py`` (as in ``make
layout-maps``) from ``7_clock_repair.def`` (``e2edf89a``), with registers
blue, logic green, hold cells orange, clock buffers red and spare gates
yellow. The column of hold cells along the left edge of run r26's picture
is mostly gone.

.. image:: r31_base_placement.png

4. Hold calls by stage
======================

Each hold call of the flow is listed below with the ends under its margin
before it, the buffers inserted and the worst hold after, in ps, beside the
buffers that release 1.6's call inserted in the same stage (its log counts
the ends that miss hold, not those under the margin). Check rows are the
stage-end checks.

=======  ===============================  ===========  =======  ======  =============
Layout   Hold call                        Ends under   Buffers  Worst   Buffers, 1.6
=======  ===============================  ===========  =======  ======  =============
base     behind the tree, 5 ps            850          794      5.1     916
base     global route, 5 ps               7            7        5.5     430
base     extracted wires, 5 ps            8            6        5.3     110
base     route repair check               0            0        5.3     n/a
base     clock repair, 5 ps               11           11       5.2     74
base     clock repair, macros, 10 ps      19           20       5.2     (with above)
base     clock repair check, round 1      2            2        5.2     n/a
g1000    behind the tree, 5 ps            711          718      5.7     1034
g1000    global route, 5 ps               6            7        5.7     626
g1000    extracted wires, 5 ps            5            2        5.5     22
g1000    route repair check               0            0        5.5     n/a
g1000    clock repair, 5 ps               75           75       5.2     116
g1000    clock repair, macros, 10 ps      24           26       5.2     59
g1000    clock repair check               0            0        5.3     n/a
compact  behind the tree, 5 ps            627          545      5.3     930
compact  global route, 5 ps               2            1        5.4     617
compact  extracted wires, 5 ps            4            3        5.4     51
compact  route repair check               0            0        5.4     n/a
eco1     global route, 2 ps               3            3        2.7     2
eco1     revision check                   0            0        5.3     n/a
eco2     global route, 2 ps               3            3        2.7     0
eco2     revision check                   0            0        5.2     n/a
=======  ===============================  ===========  =======  ======  =============

The global-route and route-repair calls, which inserted 430 to 626 and 22
to 110 buffers each in release 1.6, now insert 1 to 7. The check rows of
the revisions show that their new registers and links needed no buffer at
5 ps on their own extraction. Some lines of the base's logs::

    hold: behind the tree: 850 ends under 5.0 ps before, 794 buffers inserted, worst hold 5.1 ps after (missed form)
    hold: global route: 7 ends under 5.0 ps before, 7 buffers inserted, worst hold 5.5 ps after (missed form)
    hold: clock repair, macro inputs: 19 ends under 10.0 ps before, 20 buffers inserted, worst hold 5.2 ps after (missed form)
    hold: 7_clock_repair check 1: 2 ends under 5.0 ps, 0 macro inputs under 10.0 ps, worst hold 3.3 ps
    hold: 7_clock_repair check 2: 0 ends under 5.0 ps, 0 macro inputs under 10.0 ps, worst hold 5.2 ps

5. Method of the recovery figures
=================================

The layouts were built in the working build at eight threads, the same
stages and settings as the release run, and each was timed by the sign-off
command with the slack, clocks, electrical and power groups, all of which
passed on all five. Each sign-off report names its DEF by SHA-256, which
was checked against the build. Release 1.6's figures are those of run r29.
Cells and standard-cell area were counted from the DEF without the SRAMs,
fill, decap and taps, which gives release 1.6's sign-off ``placed_cells``
and ``cell_area_um2`` exactly. The hold-buffer classes are the
repository's hold-buffer report (``make hold-buffers``). The ends within
5 ps of a miss and the HB swaps were timed in OpenROAD at FF for
each mode with the sign-off's FF extraction and effective constraints,
which gives the sign-off's worst FF hold within 0.0005 ps on all ten
layouts. A port input first stage is a cell with an input on a net driven
by an input port, and an HB cell there fixes a miss if replacing it alone by
``BUFx2`` of the same threshold flavour makes some end's hold negative.

6. Recovery
===========

The recovery on the base is given in the following table. The hold-buffer
count is the report's count of cells named as hold buffers, while "HB cells,
all" counts every HB master in the layout, hold buffers and sized cells
alike.

===============================  ============  ============  =======
Figure                           1.6 56f72c1c  1.7 e2edf89a  Change
===============================  ============  ============  =======
Cells without fill, decap, taps  49123         48197         -926
Standard cells (placed)          49114         48188         -926
Hold buffers                     1560          919           -641
HB cells, all                    2097          933           -1164
Port input first stages          485           486           +1
HB cells on them                 437           101           -336
HB fixing a miss, func           0             1             +1
HB fixing a miss, shift          0             1             +1
Standard-cell area (um2)         8729.775      8643.826      -85.949
Power, TT workload (mW)          83.881        83.899        +0.018
Power, standard cells (mW)       9.834         9.852         +0.018
Worst setup, SS func (ps)        44.4          53.4          +9.0
Worst hold, FF func (ps)         4.90          2.95          -1.95
Worst hold, FF shift (ps)        4.90          2.95          -1.95
Ends 0 to 5 ps, FF func          1             4             +3
Ends 0 to 5 ps, FF shift         1             4             +3
===============================  ============  ============  =======

The revision ``eco1`` recovers as follows.

===============================  ============  ============  =======
Figure                           1.6 01d89957  1.7 c8117b47  Change
===============================  ============  ============  =======
Cells without fill, decap, taps  49184         48259         -925
Standard cells (placed)          49175         48250         -925
Hold buffers                     1562          924           -638
HB cells, all                    2095          936           -1159
Port input first stages          483           484           +1
HB cells on them                 435           101           -334
HB fixing a miss, func           0             2             +2
HB fixing a miss, shift          0             2             +2
Standard-cell area (um2)         8738.056      8652.137      -85.919
Power, TT workload (mW)          83.900        83.921        +0.021
Power, standard cells (mW)       9.852         9.873         +0.021
Worst setup, SS func (ps)        38.1          41.3          +3.2
Worst hold, FF func (ps)         4.90          2.91          -1.99
Worst hold, FF shift (ps)        4.90          2.91          -1.99
Ends 0 to 5 ps, FF func          1             4             +3
Ends 0 to 5 ps, FF shift         1             4             +3
===============================  ============  ============  =======

The revision ``eco2`` recovers as follows.

===============================  ============  ============  =======
Figure                           1.6 e233ecfb  1.7 43b3368e  Change
===============================  ============  ============  =======
Cells without fill, decap, taps  49230         48305         -925
Standard cells (placed)          49221         48296         -925
Hold buffers                     1560          922           -638
HB cells, all                    2095          936           -1159
Port input first stages          483           484           +1
HB cells on them                 435           101           -334
HB fixing a miss, func           0             2             +2
HB fixing a miss, shift          0             2             +2
Standard-cell area (um2)         8746.629      8660.724      -85.905
Power, TT workload (mW)          83.933        83.952        +0.019
Power, standard cells (mW)       9.884         9.903         +0.019
Worst setup, SS func (ps)        46.1          53.3          +7.2
Worst hold, FF func (ps)         4.89          2.75          -2.14
Worst hold, FF shift (ps)        4.89          2.75          -2.14
Ends 0 to 5 ps, FF func          1             4             +3
Ends 0 to 5 ps, FF shift         1             4             +3
===============================  ============  ============  =======

The 1000 MHz grade ``g1000`` recovers as follows.

===============================  ============  ============  =======
Figure                           1.6 1292c083  1.7 6a8564c7  Change
===============================  ============  ============  =======
Cells without fill, decap, taps  49638         48279         -1359
Standard cells (placed)          49629         48270         -1359
Hold buffers                     1863          902           -961
HB cells, all                    2581          839           -1742
Port input first stages          485           485           +0
HB cells on them                 419           72            -347
HB fixing a miss, func           0             46            +46
HB fixing a miss, shift          0             46            +46
Standard-cell area (um2)         8792.979      8748.627      -44.352
Power, TT workload (mW)          93.204        93.216        +0.012
Power, standard cells (mW)       11.044        11.054        +0.010
Worst setup, SS func (ps)        20.4          19.0          -1.4
Worst hold, FF func (ps)         5.95          4.24          -1.71
Worst hold, FF shift (ps)        5.95          4.24          -1.71
Ends 0 to 5 ps, FF func          0             2             +2
Ends 0 to 5 ps, FF shift         0             2             +2
===============================  ============  ============  =======

The derivative ``compact`` recovers as follows.

===============================  ============  ============  ======
Figure                           1.6 6fdf27bd  1.7 69b8c9a5  Change
===============================  ============  ============  ======
Cells without fill, decap, taps  49191         48191         -1000
Standard cells (placed)          49182         48182         -1000
Hold buffers                     1612          595           -1017
HB cells, all                    2110          662           -1448
Port input first stages          493           492           -1
HB cells on them                 432           119           -313
HB fixing a miss, func           0             12            +12
HB fixing a miss, shift          0             12            +12
Standard-cell area (um2)         8733.464      8731.670      -1.794
Power, TT workload (mW)          84.099        84.133        +0.034
Power, standard cells (mW)       10.056        10.089        +0.033
Worst setup, SS func (ps)        36.4          56.3          +19.9
Worst hold, FF func (ps)         10.88         4.70          -6.18
Worst hold, FF shift (ps)        10.88         4.70          -6.18
Ends 0 to 5 ps, FF func          0             1             +1
Ends 0 to 5 ps, FF shift         0             1             +1
===============================  ============  ============  ======

Every layout lost between 925 and 1,359 cells, nearly all hold buffers and
HB cells. On the base 1,193 ``HB1xp67`` cells left, while 186 buffers and
134 ``HB3xp67`` cells were added, for 85.9 um2 (1.0 %) less area, and both
revisions lost the same area. The grade and the derivative gained 433 and
435 buffers in place of their port HB cells, and the derivative 28
``CKINVDC`` cells as well, so their area fell by only 44.4 um2 and
1.8 um2.

Power did not fall. It rose by 0.012 to 0.034 mW on every layout, nearly
all of it in the standard cells. On the base and both revisions the clock
power rose by 0.035 mW while the register and logic power fell by 0.014 to
0.017 mW, and on the derivative the logic power rose by 0.025 mW. The cause
was not traced.

Worst setup at SS improved by 9.0 ps on the base and 7.2 ps on ``eco2``,
to +53.4 and +53.3 ps, where run r28's one-cell swaps suggested +53 to
+55 ps. The derivative gained 19.9 ps, to +56.3 ps, against about +53 ps
suggested. ``eco1`` gained 3.2 ps, since its worst path is a register path
of the merge compare and starts at no port. The grade lost 1.4 ps, to
+19.0 ps. Section 14 of the architecture treats the grade's setup as a
budget that can move either way, because its clock repair runs again.

Hold at FF tightened as expected once padding stopped. The worst end of
every release 1.7 layout lies between 2.75 and 4.70 ps, under the flow's
5 ps margin but positive, and 1 to 4 ends per layout lie within 5 ps of a
miss. The derivative's own stage-end check after its route repair reported
5.4 ps, where the sign-off gives 4.70 ps on a macro address input. Such a
difference agrees with the earlier correlation run, where the repair stages
read scan links up to 3.2 ps and macro inputs up to 4.1 ps looser than the
sign-off.

7. Hold buffers by class
========================

The hold-buffer report charges each hold buffer to the loads it delays. Its
classes on all ten layouts are given in the following table.

=======================================================  ========  ========  ========  ========  ========  ========  =========  =========  ===========  ===========
Class                                                    base 1.6  base 1.7  eco1 1.6  eco1 1.7  eco2 1.6  eco2 1.7  g1000 1.6  g1000 1.7  compact 1.6  compact 1.7
=======================================================  ========  ========  ========  ========  ========  ========  =========  =========  ===========  ===========
register data                                            744       370       744       370       744       370       802        448        702          278
line buffer wd                                           248       159       248       159       248       159       237        240        258          242
scan input                                               259       56        261       61        259       59        404        54         244          18
guest walk cache wd                                      148       147       148       147       148       147       133        74         104          0
logic gate input                                         38        77        38        77        38        77        83         35         136          40
host walk cache wd                                       72        80        72        80        72        80        84         1          38           0
TLB way wd                                               19        0         19        0         19        0         71         6          90           0
guest walk cache addr                                    12        16        12        16        12        16        16         14         14           10
host walk cache addr                                     8         8         8         8         8         8         18         16         8            7
TLB way addr                                             0         0         0         0         0         0         8          10         5            0
host walk cache we                                       2         2         2         2         2         2         1          0          1            0
host walk cache ce                                       2         2         2         2         2         2         1          0          1            0
guest walk cache we                                      2         1         2         1         2         1         1          1          2            0
guest walk cache ce                                      2         1         2         1         2         1         1          1          2            0
TLB way we                                               2         0         2         0         2         0         0          1          2            0
scan enable                                              1         0         1         0         1         0         3          0          0            0
line buffer addr                                         0         0         0         0         0         0         0          0          4            0
mixed: clock-gate enable, logic gate input, scan enable  1         0         1         0         1         0         0          0          0            0
TLB way ce                                               0         0         0         0         0         0         0          1          0            0
mixed: logic gate input, scan enable                     0         0         0         0         0         0         0          0          1            0
=======================================================  ========  ========  ========  ========  ========  ========  =========  =========  ===========  ===========

Hold buffers on scan inputs fell from between 244 and 404 per layout to
between 18 and 61, and those on register data from between 702 and 802 to
between 278 and 448. The base and both revisions gained 39 buffers on
logic gate inputs and 8 on host walk cache write data.

8. HB cells on port input first stages
======================================

In release 1.6 between 419 and 437 of the 483 to 493 port input first
stages are HB cells, and none of them fixes a miss at FF in either mode.
The closest single swap leaves the worst end at +0.63 ps (``compact``) to
+3.62 ps (base). In release 1.7 between 72 and 119 HB cells remain, and the
swaps that fix a miss are listed by port group in the following table. Both
modes give the same cells and slacks.

=======  ================  =====  =====================
Layout   Port group        Cells  Worst after swap (ps)
=======  ================  =====  =====================
base     ``scan_in``       1      -1.5
eco1     ``scan_in``       2      -2.7
eco2     ``scan_in``       2      -3.0
g1000    ``fe_req_data``   37     -10.7
g1000    ``ring_in_data``  7      -4.8
g1000    ``scan_in``       2      -17.2
compact  ``axi_rdata``     6      -1.1
compact  ``inv_cmd_data``  1      -0.6
compact  ``ring_in_data``  4      -7.5
compact  ``scan_in``       1      -0.1
=======  ================  =====  =====================

The remaining HB cells of release 1.7 (base 100 of 101, derivative 107 of
119, grade 26 of 72) do not fix a miss at FF by this test. They may have
been placed for the stage's own margin, which reads hold looser than the
sign-off.

9. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each layout are
given in the following table, with the slack in ps.

=======  ====  =============  ====================================================  =========================================================  ========
Layout   Rel.  Check          Start point                                           End point                                                  Slack ps
=======  ====  =============  ====================================================  =========================================================  ========
base     1.6   setup SS func  axi_rvalid                                            u_axi_read.r_data_q[196]$_DFFE_PP_/D                       44.4
base     1.6   hold FF func   u_replay_queue.g_entry[3].request_bank_q[71]$_DFF_P_  u_slot_table.g_slot_bank[7].request_bank_q[94]$_DFF_P_/SI  4.9
base     1.6   hold FF shift  u_replay_queue.g_entry[3].request_bank_q[71]$_DFF_P_  u_slot_table.g_slot_bank[7].request_bank_q[94]$_DFF_P_/SI  4.9
base     1.7   setup SS func  axi_rvalid                                            u_axi_read.r_data_q[196]$_DFFE_PP_/D                       53.4
base     1.7   hold FF func   u_replay_queue.g_entry[8].request_bank_q[53]$_DFF_P_  u_replay_queue.g_entry[6].request_bank_q[52]$_DFF_P_/SI    2.9
base     1.7   hold FF shift  u_replay_queue.g_entry[8].request_bank_q[53]$_DFF_P_  u_replay_queue.g_entry[6].request_bank_q[52]$_DFF_P_/SI    2.9
eco1     1.6   setup SS func  u_lookup.l2_request_q[63]$_DFF_P_                     u_slot_table.exact_found_q$_DFF_P_/D                       38.1
eco1     1.6   hold FF func   u_replay_queue.g_entry[3].request_bank_q[71]$_DFF_P_  u_slot_table.g_slot_bank[7].request_bank_q[94]$_DFF_P_/SI  4.9
eco1     1.6   hold FF shift  u_replay_queue.g_entry[3].request_bank_q[71]$_DFF_P_  u_slot_table.g_slot_bank[7].request_bank_q[94]$_DFF_P_/SI  4.9
eco1     1.7   setup SS func  u_lookup.l2_request_q[25]$_DFF_P_                     u_slot_table.exact_found_q$_DFF_P_/D                       41.3
eco1     1.7   hold FF func   u_replay_queue.g_entry[8].request_bank_q[53]$_DFF_P_  u_replay_queue.g_entry[6].request_bank_q[52]$_DFF_P_/SI    2.9
eco1     1.7   hold FF shift  u_replay_queue.g_entry[8].request_bank_q[53]$_DFF_P_  u_replay_queue.g_entry[6].request_bank_q[52]$_DFF_P_/SI    2.9
eco2     1.6   setup SS func  axi_rvalid                                            u_axi_read.r_data_q[196]$_DFFE_PP_/D                       46.1
eco2     1.6   hold FF func   u_replay_queue.g_entry[3].request_bank_q[71]$_DFF_P_  u_slot_table.g_slot_bank[7].request_bank_q[94]$_DFF_P_/SI  4.9
eco2     1.6   hold FF shift  u_replay_queue.g_entry[3].request_bank_q[71]$_DFF_P_  u_slot_table.g_slot_bank[7].request_bank_q[94]$_DFF_P_/SI  4.9
eco2     1.7   setup SS func  axi_rvalid                                            u_axi_read.r_data_q[196]$_DFFE_PP_/D                       53.3
eco2     1.7   hold FF func   u_replay_queue.g_entry[8].request_bank_q[53]$_DFF_P_  u_replay_queue.g_entry[6].request_bank_q[52]$_DFF_P_/SI    2.8
eco2     1.7   hold FF shift  u_replay_queue.g_entry[8].request_bank_q[53]$_DFF_P_  u_replay_queue.g_entry[6].request_bank_q[52]$_DFF_P_/SI    2.8
g1000    1.6   setup SS func  inv_cmd_valid                                         u_inval.command_q[66]$_DFFE_PP_/D                          20.4
g1000    1.6   hold FF func   u_axi_read.r_data_q[221]$_DFFE_PP_                    u_axi_read.u_line_buffer.u_macro/wd_in[221]                5.9
g1000    1.6   hold FF shift  u_axi_read.r_data_q[221]$_DFFE_PP_                    u_axi_read.u_line_buffer.u_macro/wd_in[221]                5.9
g1000    1.7   setup SS func  axi_rvalid                                            u_axi_read.r_data_q[165]$_DFFE_PP_/D                       19.0
g1000    1.7   hold FF func   u_replay_queue.g_entry[6].request_bank_q[12]$_DFF_P_  u_replay_queue.g_entry[4].request_bank_q[20]$_DFF_P_/SI    4.2
g1000    1.7   hold FF shift  u_replay_queue.g_entry[6].request_bank_q[12]$_DFF_P_  u_replay_queue.g_entry[4].request_bank_q[20]$_DFF_P_/SI    4.2
compact  1.6   setup SS func  axi_arready                                           u_axi_read.queue_id_q[11]$_SDFFE_PP0P_/D                   36.4
compact  1.6   hold FF func   u_walker.step_slot_q[1]$_SDFF_PP0_                    u_guest_cache.fill_set_q[2]$_DFFE_PP_/SI                   10.9
compact  1.6   hold FF shift  u_walker.step_slot_q[1]$_SDFF_PP0_                    u_guest_cache.fill_set_q[2]$_DFFE_PP_/SI                   10.9
compact  1.7   setup SS func  u_slot_table.complete_index_q[1]$_SDFF_PP0_           u_slot_table.complete_index_q[0]$_SDFF_PP0_/D              56.3
compact  1.7   hold FF func   u_walker.guest_lookup_set[5]$_DFF_P_                  u_guest_cache.u_way0.u_macro/addr_in[5]                    4.7
compact  1.7   hold FF shift  u_walker.guest_lookup_set[5]$_DFF_P_                  u_guest_cache.u_way0.u_macro/addr_in[5]                    4.7
=======  ====  =============  ====================================================  =========================================================  ========

The base's worst setup path starts at ``axi_rvalid`` in both releases. Its
port input buffer was an ``HB1xp67`` in release 1.6 and is a ``BUFx3`` in
release 1.7, and the hold buffers before the register went from three to
two cells. The lines below are from the sign-off's setup and hold reports
and from the hold-buffer report of the base.

::

    base 56f72c1c, setup at SS, func:
         1    1.3927    0.0366    0.0371    0.8938 ^ input266/Y (HB1xp67_ASAP7_75t_R)
                                            0.0444   slack (MET)
    base e2edf89a, setup at SS, func:
         1    0.9565    0.0087    0.0157    0.8711 ^ input266/Y (BUFx3_ASAP7_75t_SL)
                                            0.0534   slack (MET)
    base e2edf89a, hold at FF, func:
                                            0.0029   slack (MET)
    base 56f72c1c, hold-buffer report:
    scan input                                                      259
    hold buffers                                                   1560
    base e2edf89a, hold-buffer report:
    scan input                                                       56
    hold buffers                                                    919


10. Not checked
===============

The recovery figures were taken on the working build, whose layouts the
release run r32 rebuilt from a clean checkout. The HB swap test was made at
FF only, one cell at a time with every other cell in place. HB cells that
are not port input first stages were not swap-tested. The rise in power was
not traced to its nets. The padded form was rebuilt byte for byte only on
the derivative, since the clock repair of the base and the grade changed
with this release. The stage hold figures of release 1.7 were not
correlated end by end with its sign-off, beyond the worst ends above.
