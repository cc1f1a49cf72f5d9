.. ----------------------------------------------------------------------------
.. r30_hold_measurements.rst : release 1.6 stages, hold gaps, SRAM arrival
.. ----------------------------------------------------------------------------

=========================================================
r30 Release 1.6 stage checksums, hold gaps, SRAM arrival
=========================================================

1. Scope
========

Three measurements were taken on the layouts of release 1.6 (run r29,
build of commit 7e09800) before any layout changed: the checksums of every
stage DEF before the repair behind the tree, the gap between each repair
stage's own hold figures and the sign-off's at FF, and the cause of the
clock repair's early SRAM clock arrivals at SS (run r27). No layout was
changed by this run.

2. Stage checksums
==================

No earlier run recorded the stages before the repair behind the tree, and
the tree shared a make step with that repair. The MD5 sums (first eight
digits) of the release 1.6 stage DEFs are listed below. The later stages
are given for reference.

==================  ========  ========  ========
Stage DEF           Base      g1000     Compact
==================  ========  ========  ========
2_1_floorplan       14ec29a7  83e4a72e  d50f059d
2_2_pins            6ce36721  ec133332  029994f2
2_3_grid            2e43f7ce  8b5927ab  a33a5325
2_4_scan_swap       d2cb9dfe  8c58a654  c87b8858
3_1_global_place    7856450b  889289e0  ee5646ba
3_2_scan_stitch     72fefb75  a5839b0f  44d416f9
3_2_spares          919e63f3  eb138658  a3a238e7
3_3_place           1f4d5cc9  a93375dc  c57e57c1
4_1_cts             f47f1112  6e6541d6  ae79b20c
4_1_scan_order      42aba60a  bf6a5b6a  e2e45665
4_2_cts_repair      10a6b183  cf544621  0efa8815
5_1_global_route    61657db2  43bff7ef  d8209107
5_2_route           793255a4  6939d7b9  a099b95a
5_3_route_repair    3020b8a9  c90834b5  2849089d
6_final             049bbb19  9c372fb7  6fdf27bd
7_clock_repair      56f72c1c  1292c083  n/a
==================  ========  ========  ========

The revisions start from the base's ``7_clock_repair`` and have no stages of
their own before their layout step.

3. Hold gap of the repair stages at FF
======================================

Each stage database was timed with the slow and fast libraries and the
flow's own constraints (functional, scan enable free) on the parasitics that
the stage used at its hold call: the placement estimate behind the tree, the
global route stored in the database, the kit's extraction after routing,
and the clock repair's own last extraction. The sign-off side timed the
final layout with the sign-off's FF extraction and effective constraints,
one mode a run, and gave the sign-off's worst hold of each layout and
mode within 0.0005 ps on every end (base 4.903 ps, g1000 5.947 ps, compact
10.876 ps). Ends were matched by pin name, and an end of an earlier stage
was used only if no later stage changed its cones or clock paths.

The gap is the sign-off's slack minus the stage's, so a negative figure
means that the stage reads hold looser. The table gives the minimum, 5th
percentile and median in ps over the ends under 30 ps at the stages whose
hold results hand on to the release. The shift mode gives the same figures.

=======  ============  ===============  =====  =====  =====  ======  ======
Layout   Stage         Class            Ends   Min    P5     Median  Margin
=======  ============  ===============  =====  =====  =====  ======  ======
base     clock repair  scan links       8214   -2.85  -1.13  -0.48   5
base     clock repair  port inputs      264    -1.02  0.00   2.08    5
base     clock repair  macro inputs     70     -3.77  -3.54  -2.24   10
base     clock repair  other registers  436    -2.63  -1.81  1.21    5
g1000    clock repair  scan links       7731   -2.51  -1.18  -0.50   5
g1000    clock repair  port inputs      59     -1.03  -0.66  3.35    5
g1000    clock repair  macro inputs     195    -4.12  -3.21  -1.98   10
g1000    clock repair  other registers  178    -2.49  -1.79  -0.13   5
compact  route repair  scan links       8096   -3.18  -1.13  -0.51   5
compact  route repair  port inputs      242    -1.37  0.51   2.68    5
compact  route repair  macro inputs     204    -3.73  -2.61  -1.60   5
compact  route repair  other registers  308    -2.02  -1.47  2.10    5
=======  ============  ===============  =====  =====  =====  ======  ======

No end of any class is read looser by more than its margin, so the margins
stay at 5 ps and 10 ps on the macro inputs. The nearest is the compact's
macro inputs at the route repair, 3.73 ps against 5 ps. The placement and
global-route estimates read scan links up to 7.6 ps and the compact's macro
inputs up to 8.5 ps looser than the sign-off (39 ends beyond 5 ps in all),
and those stages hand their ends on to the repair on extracted wires. With
the sign-off's timer, libraries and constraints on the clock repair's own
extraction, no end read more than 0.65 ps tighter than the stage, so the
gap lies in the extraction. On port inputs the sign-off's reference
register adds about 2.3 ps in its favour.

The grade's clock repair logged a worst hold of 11.2 ps where its saved
database with the same extraction gives 7.99 ps (line buffer write data),
since the stage reads the SRAM clocks early (section 4). The table uses the
saved database. Some lines of the stage logs and the sign-off's hold
reports::

    base, clock repair log:           clock_repair: worst hold slack 5.4 ps
    g1000, clock repair log:          clock_repair: worst hold slack 11.2 ps
    g1000, sign-off hold at FF, func: Endpoint: u_axi_read.u_line_buffer.u_macro
                  0.0315    0.0019    0.1902 v u_axi_read.u_line_buffer.u_macro/wd_in[221] (fakeram7_64x256)
                                      0.0059   slack (MET)

4. SRAM clock arrival in the clock repair
=========================================

The clock repair gives each SRAM a driver path of two buffers and logs the
macros' clock arrival after routing. Those figures are 4.5 to 21.0 ps
(grade) and 5.7 to 24.0 ps (base) below the sign-off's late arrivals at SS.
The cause is in the stage's own timing. While it sizes each path's first
buffer it sets a distance estimate on the two new nets with ``set_load``,
and once a size is chosen it sets that load to 0 rather than removing it. A
net's own load takes precedence over its extracted wires, so for the rest
of the stage the middle net of every macro path (6 to 67 um of wire) is
timed with none. The same timing with ``set_load 0`` on the 18 path nets
reproduces all 36 logged figures of both layouts within 0.05 ps, and
without it gives the sign-off's arrivals within 1.4 ps.

The shares on the grade, late rising arrival at SS, are listed below in ps.

================================  =====  ========  =========  ==========  =====
Macro                             Log    Sign-off  Zero load  Extraction  Timer
================================  =====  ========  =========  ==========  =====
``u_axi_read.u_line_buffer``      224.9  234.47    9.00       -0.15       0.69
``u_guest_cache.u_way0``          229.7  250.74    21.31      -0.33       0.09
``u_guest_cache.u_way1``          224.3  230.25    5.05       0.82        0.04
``u_host_cache.u_way0``           225.0  229.95    4.74       0.12        0.08
``u_host_cache.u_way1``           221.5  232.44    9.89       0.39        0.63
``u_lookup.u_tlb_way0``           228.1  234.20    4.90       1.06        0.10
``u_lookup.u_tlb_way1``           218.6  223.08    2.93       1.43        0.10
``u_lookup.u_tlb_way2``           228.4  233.08    4.42       0.12        0.09
``u_lookup.u_tlb_way3``           233.5  253.31    19.12      0.58        0.13
================================  =====  ========  =========  ==========  =====

Loading one corner or two, the Liberty list and the constraint file
contribute nothing, and the sign-off's cut-layer resistances open no gap,
since the stage's extraction carries the same via values. The macro pin's
wire (0.2 fF) and the macro view's 25 fF pin load are the same in both
readings.

Effect. The macros really clock up to 25 ps later than before the repair,
where the stage meant to keep their arrival (``u_lookup.u_tlb_way3`` on the
grade, 228.4 ps before against 253.3 ps at sign-off). At SS the stage reads
macro-launched paths up to 21.3 ps looser and paths into the macros up to
16.9 ps tighter than its routed wires give. No setup path fails, since
every macro path keeps more than 130 ps (grade at sign-off: +146.87 ps
launched, +160.54 ps captured, worst setup +20.36 ps on no macro path).
Skew does not change, because the sign-off counts register pins alone and
every macro's arrival lies inside the register spread of 196.8 to 258.1 ps
in both readings. At FF the stage reads the macros early by 3.2 to 12.7 ps
(grade) and 4.2 to 12.6 ps (base), so it reads hold into the macros looser
than its own wires give, by 6.75 ps on the grade's line buffer. Release 1.7
sets no load on these nets, so the timer estimates them from the placement
until they are routed and reads their extracted wires after, and its
stage-end hold check times the saved database in a run of its own as well
(run r31).

5. Not measured
===============

The slow corner was not used for the hold gap, and the revisions were not
measured. The route repair's hold call judged the routed database before
its buffers, which was not timed apart from its output. On the base and the
grade few macro ends compare cleanly at the earlier stages, since the clock
repair moved them. The base's SRAM arrival gap was not split between
extraction and timer. The first-buffer sizes that the clock repair would
choose with its wires in place were not computed on these layouts.
