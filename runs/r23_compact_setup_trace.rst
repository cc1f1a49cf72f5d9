.. ----------------------------------------------------------------------------
.. r23_compact_setup_trace.rst : compact derivative, AXI setup paths traced
.. ----------------------------------------------------------------------------

=====================================================
r23 Compact derivative, AXI setup paths against base
=====================================================

1. Cause
========

On both layouts the worst setup paths at SS in the functional mode run from
the read-address ready input ``axi_arready`` into the read queue of
``u_axi_read``. They start on the AR channel, not on R data. The worst R
path (``axi_rvalid`` to ``u_axi_read.r_error_q``) has +58.7 ps on the
derivative and +75.0 ps on the base. The worst arready path of the
derivative ends at ``queue_id_q[11]`` with +36.4 ps. The base's ends at
``queue_line_q[27]`` with +69.3 ps, so the derivative is 32.9 ps worse. The
smaller die, the moved AR pins and the line buffer's corner do not cause
this loss. The port-to-register distance is about the same (23.0 um against
25.0 um), the wires of the path add 7.9 ps against 8.5 ps, both input
delays start from the same mean clock arrival within 0.6 ps, and the capture
clock arrives 12.4 ps later on the derivative, which helps it.

The loss lies in the cells. They take 360.5 ps on the derivative's path
against 311.0 ps on the base's. The largest share is the port's own input
buffer ``input1``, which is the hold delay cell ``HB2xp67_ASAP7_75t_R``
(55.0 ps) on the derivative and ``BUFx2_ASAP7_75t_R`` (34.7 ps) on the
base. When the base's BUFx2 replaces it in memory, the derivative's worst
arready path reads +64.9 ps (28.5 ps regained), and the arready hold at FF
stays at +30.0 ps. The remaining 4.4 ps is the difference between the two
branches of the path. After the stages that both paths share, the
derivative's branch to the id field takes 271.2 ps of cell delay against
244.3 ps on the base's branch to the line field. Most of it is a BUFx5 and
an INVx4 that drive 36 and 35 loads over 34.0 um and 26.2 um of wire
(88.8 ps at 64 ps slew). The later capture clock, the 3.3 ps shorter setup
time and the shared stages, which are faster with the BUFx2, give back all
but 4.4 ps of that.

The input buffer became a delay cell during the timing repair behind the
tree. All three repair steps free the HB cells (Djembe-PTW Specification,
section 12.4), and in the first of them 412 of the 463 input buffers of the
base and 405 of the derivative became HB cells. That step's hold repair resized only
12 and 10 cells, so the sizing for slack and area made most of these
changes, with HB1xp67 as the smallest buffer of the kit (0.058 um2 against
0.073 um2 for BUFx2). The arready buffer went from BUFx3 to BUFx6f on the
base, but to HB1xp67 on the derivative, and after global routing to
HB2xp67. On OpenROAD's placement estimate of the derivative after that step,
the arready paths had +60.8 ps of setup and +21.7 ps of hold at FF (+81.0
and +16.1 ps with the BUFx3 put back), so neither margin called for the
delay cell there. The repair's own estimates at those steps were not
reproduced.

2. Method
=========

Both layouts come from release 1.4 (run r22), as that run's build folder
holds them: the final DEFs (MD5 ``049bbb19`` base, ``6fdf27bd``
derivative) and the sign-off command's SS extraction of each. They were
timed in OpenROAD from a clone of ceeca8f, at the slow corner and with each
configuration's functional mode file (``constraints/func.sdc``,
``constraints/func_compact.sdc``). The new report
``flow/report_path_stages.tcl`` lists every driver of a given path with its
cell delay, the delay of the wire to the next pin, the output transition,
the Manhattan distance between the two pins and the routed length of the
whole net, summed from the DEF's wire segments. It also gives the positions
of the start and end points and the path with its clocks expanded. It reads
the DEF, so OpenROAD runs it directly, at 4 threads::

    FLOW_BUILD=<scratch> FLOW_THREADS=4 FLOW_GRADE=<"" or compact> \
    STAGES_CORNER=slow STAGES_MODE=func STAGES_DEF=<layout>/6_final.def \
    STAGES_SPEF=<sign-off>/parasitics/SS.spef STAGES_LIST=<pairs> \
    STAGES_REPORT=<report> openroad -no_init -exit flow/report_path_stages.tcl

The pair list holds the worst arready endpoint of each layout on both
layouts and the R path above. With a missing endpoint in the list, the
report stops with an error and exit status 1. These sessions give the
sign-off report's slacks to 0.1 ps (+69.3 and +36.4 ps). The layout tool's
own timer (``make worst-paths`` on the same files) reads the arready paths
0.5 to 0.6 ps lower, which is the +35.8 ps quoted in run r21. On the base it
also puts ``axi_rvalid`` to ``r_error_q`` first at +67.1 ps, where OpenROAD
gives +75.0 ps. The cell swap of section 5 was made in memory with
``replace_cell``, one corner a session, and nothing was written.

3. Stage by stage
=================

The two worst paths are compared below. Cells are named by master and
threshold flavour. The net column is the routed length of the net that the
cell drives. Both paths share their first three cells (the input buffer,
the arready gate and its inverter), and then they branch to the two queue
fields.

=====  ===================  =====  =====  ===  =====  ===================  =====  =====  ===  =====
Stage  Base cell            Delay  Slew   Fan  Net    Compact cell         Delay  Slew   Fan  Net
                            ps     ps     out  um                          ps     ps     out  um
=====  ===================  =====  =====  ===  =====  ===================  =====  =====  ===  =====
port   ``axi_arready``       0.0   13.0    1    2.93  ``axi_arready``       0.0   13.0    1    3.56
1      BUFx2 R              34.7   19.7    1   13.57  HB2xp67 R            55.0   24.2    1    2.29
2      AND2x4 SL            22.0   12.5    1    0.11  AND2x2 SL            23.3   11.8    1    0.27
3      INVx5 SL             10.0   15.0    6    3.74  INVx2 SL             11.0   17.6    3   13.55
4      INVx3 SL              8.0   11.2    5    2.38  BUFx2 SL             28.7   30.8    8    3.58
5      AO32x1 SL            28.9   16.2    1    2.47  AO33x2 SL            30.9   19.4    2    1.73
6      AND2x2 SL            26.5   20.1    3    1.98  BUFx5 L              48.9   63.5   36   34.01
7      OR2x2 SL             49.0   60.9   22   13.43  INVx4 L              39.9   63.6   35   26.22
8      INVx4 L              25.3   34.7    8    3.42  OR2x2 L              41.4   23.0    5    2.22
9      INVx4 L              26.0   36.2   25   11.66  OA332x1 R            65.0   25.3    1    1.06
10     OR2x2 R              42.9   14.5    1    0.84  INVx1 R              16.4   16.8    1    0.68
11     OA331x1 L            21.9   21.4    1    0.56
12     INVx1 R              15.8   16.2    1    0.86
Sum                         311.0              57.95                       360.5              89.17
=====  ===================  =====  =====  ===  =====  ===================  =====  =====  ===  =====

The budget of both paths follows. The input delay counts from the mean
clock arrival at the registers, given by a reference register's clock pin,
and the capture clock is its arrival at the queue register after the edge.

===============================  =======  =======  ==========
Item                                Base  Compact  Difference
===============================  =======  =======  ==========
Reference clock arrival            247.3    246.7        -0.6
AXI input delay                    610.0    610.0         0.0
Arrival at the port                857.3    856.7        -0.6
Input buffer                        34.7     55.0       +20.3
Other cells                        276.3    305.5       +29.2
Wires                                8.5      7.9        -0.6
Arrival at D                      1176.7   1225.2       +48.5
Capture clock at the register      203.3    215.7       +12.4
Setup uncertainty                   33.0     33.0         0.0
Library setup time                  35.4     32.1        -3.3
Slack                              +69.3    +36.4       -32.9
===============================  =======  =======  ==========

Figures are in ps and are rounded, so the sums can be off by 0.1. The
derivative's capture clock passes seven buffers against five on the base,
and arrives 12.4 ps later.

On the base's own worst endpoint ``queue_line_q[27]`` both layouts have
the same gates, sized differently, apart from one rebuffered net. There the
derivative has +38.3 ps, 31.0 ps less, and its data path is 42.0 ps longer.
The input buffer adds 20.3 ps. The second inverter after the gate is an
INVx1 in place of an INVx3 (23.4 against 8.0 ps, 40.0 ps slew), and with the
two cells before it that adds 17.7 ps. The AO32 and AND2 add 11.2 ps and
the final OR2, OA331 and inverter another 11.2 ps. The fan-out stage takes
17.5 ps less (an OR2 and one BUFx3 in place of an OR2 and two INVx4), and
the wires 1.0 ps less. The later capture clock (6.4 ps), the shorter setup
time (4.1 ps) and the earlier reference (0.6 ps) recover 11.1 ps.

4. Positions
============

The positions of the port and of the endpoint registers follow. They are
pin centres in um, and distances are Manhattan.

==============================  ===================  ===================
Item                            Base                 Compact
==============================  ===================  ===================
Die                             258.93 x 172.80      237.438 x 158.22
``axi_arready``                 (258.888, 99.708)    (237.396, 147.324)
Port below the north edge       73.1                 10.9
``queue_line_q[27]/D``          (244.578, 88.977)    (231.942, 122.997)
Port to ``queue_line_q[27]``    25.04                29.78
``queue_id_q[11]/D``            (238.908, 103.263)   (225.786, 135.957)
Port to ``queue_id_q[11]``      23.53                22.98
Port net, routed                2.93                 3.56
Input buffer net, routed        13.57                2.29
==============================  ===================  ===================

The ``axi_arready`` pin moved 47.6 um up the east edge, and the read
queue's registers moved with it, so its paths are no longer.

5. Input buffer
===============

The arready input buffer of each final layout was swapped in memory for the
other layout's cell. Both cells are 0.27 um wide, so either would fit in
place. The slacks in ps are listed below. Setup is at SS, and hold at FF.
The first setup column and the hold column are of the worst arready
endpoint.

=========  ============  =====  ===================  =====================  =====
Layout     ``input1``    Setup  ``queue_id_q[11]``   ``queue_line_q[27]``   Hold
=========  ============  =====  ===================  =====================  =====
Base       BUFx2 R       +69.3  +92.9                +69.3                  +39.1
Base       HB2xp67 R     +28.2  +51.9                +28.2                  +54.3
Compact    HB2xp67 R     +36.4  +36.4                +38.3                  +38.4
Compact    BUFx2 R       +64.9  +64.9                +66.8                  +30.0
=========  ============  =====  ===================  =====================  =====

The buffer's cell history through the stage DEFs is given below.

====================  ===============  ===============
Stage                 Base             Compact
====================  ===============  ===============
Placement             BUFx3 SL         BUFx3 SL
Repair behind tree    BUFx6f SL        HB1xp67 R
Global route          BUFx2 R          HB2xp67 R
Final                 BUFx2 R          HB2xp67 R
====================  ===============  ===============

No layout was changed in this run.

6. Not compared
===============

Only setup at SS in the functional mode was traced. Shift mode, the FF and
TT corners for setup, and the remaining R data paths were not compared. The
clock paths were compared only by their arrival at the reference and
capture registers, not buffer by buffer. It was not traced why the repair
steps chose HB1xp67 and then HB2xp67 for the arready buffer on the
derivative and BUFx2 on the base, because the repair's own estimates were
not reproduced. The swap of section 5 was not legalized, routed or extracted again.
It keeps the extracted wires of the two nets at the buffer, so it is an
estimate.
