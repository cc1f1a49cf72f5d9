.. ----------------------------------------------------------------------------
.. r24_clock_repair.rst : clock repair of the base and the 1000 MHz grade
.. ----------------------------------------------------------------------------

=====================================================
r24 Clock repair of the base and the 1000 MHz grade
=====================================================

1. Cause
========

Run r20 measured the layouts of release 1.4 against the clock-path
transition limit of 55 ps and found every one over it at every corner. The
new stage ``flow/clock_repair.tcl`` (``make clock-repair``, Djembe-PTW
Specification, section 12.6) starts from the final database of each layout
and first traces every pin over the limit at SS on its own extraction,
inputs and outputs counted. The trace lists each net with its level,
driver, input slew and load (``clock_repair_trace.txt`` in the layout's
reports). Its head for the base::

    trace: 124 pins over 55.0 ps on 14 nets (92 buffer, 8 macro, 24 gate), worst 123.4 ps clkbuf_leaf_75_clk/A
    net                                  level driver              cell    in ps pin fF wire fF  over
    clknet_4_10__f_clk                       4 clkbuf_4_10__f_clk  BUFx8    40.4   38.8   18.5    18
    clknet_4_13__f_clk                       4 clkbuf_4_13__f_clk  BUFx12f  26.8   44.8   23.0    17
    clknet_leaf_58_clk                       5 clkbuf_leaf_58_clk  BUFx6f   24.6   22.0    0.6     7
    clknet_2_0__f_clk                        2 clkbuf_2_0__f_clk   BUFx12f  37.0   11.4   19.0     1

and for the grade::

    trace: 291 pins over 55.0 ps on 30 nets (282 buffer, 6 macro, 3 gate), worst 121.6 ps clkbuf_leaf_94_clk/A
    clknet_6_2__f_clk                        5 clkbuf_6_2__f_clk   BUFx12f  45.6   30.3   21.0     9
    _14983_                                  5 u_replay_queue.g_entry[6].u_request_gate.u_gate ICGx8DC 24.4 8.6 25.2 12
    clknet_0__14948_                         6 clkbuf_0__14948_    BUFx16f  16.5   12.9   40.3    17
    clknet_1_1__f__14936_                    6 clkbuf_1_1__f__14936_ BUFx6f 16.1    6.9   18.5     9

The causes, counted by net, are listed below. The counts differ from run
r20's (122 and 288 at SS), because the stage times the flow's constraints
with ``scan_en`` free on its own extraction and counts driver outputs as
well.

================================================================  ================  =================
Cause                                                             Base              Grade
================================================================  ================  =================
Macro clock pin on the net one level above its leaf               9 nets, 96 pins   9 nets, 84 pins
Leaf buffer driving clock gates sized up after clustering         4 nets, 27 pins   none
Clock gate output with about 25 fF of wire                        none              3 nets, 35 pins
Net of a gated subtree with 15 to 40 fF of wire                   none              17 nets, 171 pins
Leaf buffer with a long wire                                      1 net, 1 pin      1 net, 1 pin
================================================================  ================  =================

The gate leaves of the base (DR-28) trace to the clock tree stage. All 158
clock gates are ``ICGx1`` in the placed netlist, and ``4_1_cts`` already
holds 51 ``ICGx8DC``, 39 ``ICGx6p67DC``, 29 ``ICGx5p33DC`` and 39
``ICGx2``, as every later stage does. The gates were sized up after the
leaves were clustered, so a leaf buffer sized for ``ICGx1`` inputs drives
up to six of the larger gates. The grade's pins over that lie on no macro
net (DR-24) are almost all on the gated subtrees, where the builder's
first nets below each gate (``clknet_0__149xx``, ``BUFx16f``) carry 32 to
40 fF of wire for 7 to 13 fF of pins. Those nets' drivers are strong and
their outputs well under the limit. The far pins are slowed by the wire
itself, so no size helps there, and the loads must be split.

2. Fix
======

Each SRAM clock pin first gets a driver path of its own: a ``BUFx12f``
beside the pin and a first buffer beside the old net's driver, fed from the
net above. The first buffer is sized on the timer to keep the macro's
arrival at SS and FF, first with the new wire estimated from its length and
then again on the routed wires after each pass. The stage then works by
net from the top of the tree down, once a net a pass: the smallest larger
driver that brings the net under 51 ps, or a split of its loads with a copy
of the driver placed among the farther half. Each pass is legalized with
every other cell fixed, routed incrementally and extracted again. The base
met the 51 ps target after four passes and the grade after five. The log of
the base::

    pass_1: 122 pins over 51.0 ps on 19 nets (45 gate, 77 buffer), worst 78.8 ps u_context_table.g_entry[7].g_word[0].u_gate.u_gate/CLK
    pass 1 actions split 2 resized 13 skipped 4
    pass_2: 50 pins over 51.0 ps on 8 nets (39 buffer, 11 gate), worst 67.6 ps clkbuf_leaf_70_clk/A
    pass 2 actions resized 4 skipped 2 split 2
    pass_3: 6 pins over 51.0 ps on 2 nets (4 gate, 2 buffer), worst 54.8 ps u_lookup.u_payload_gate.u_gate/CLK
    pass_4: 1 pins over 51.0 ps on 1 nets (1 gate), worst 54.7 ps u_lookup.u_payload_gate.u_gate/CLK
    pass_5: 0 pins over 51.0 ps on 0 nets (), worst 51.0 ps clkbuf_leaf_10__14946_/A

The grade's first pass split 14 nets and resized 10, its second split 5
and resized 4, one driver waiting for the net above it, and its fifth split
the last net over.

Hold was judged on the last extraction with the flow's 5 ps margin. On the
base it stood at +5.4 ps, so the general hold repair did not run. The grade
stood at -2.9 ps (flow constraints, FF) and took 116 buffers. The paths
into the macros then took hold buffers up to a 10 ps margin with every
other net held: 74 on the base, 59 on the grade. The first release attempt
of this run showed why that step needs its own slew check. Two delay cells
that it put on long nets into the line buffer drove them at 375 ps and
368 ps against the library's 320 ps at SS, and the sign-off's electrical
check failed the base. The stage now checks slew and load on the new
buffers' extracted wires and repairs them with every other cell held. On
the base two violations took two more buffers and two resized hold buffers,
and on the grade there were none.

3. Size of the change
=====================

The change against release 1.4 is listed below, from the stage's
``clock_repair_cells.txt``. Resized cells include five of the base's new
macro-path buffers (four on the grade) that the routed retuning changed,
so 18 and 15 cells of release 1.4 were resized. No other cell of release
1.4 moved, and nothing was removed. The repaired routed netlists of the base
and the grade were proved against the RTL and against the synthesized
netlist by the sign-off's ``rtl`` and ``equiv`` checks in run r25, where 5
of 42,400 compare points rest on random cycles, as in release 1.4.

=============================================  ======  ======
Change                                         Base    Grade
=============================================  ======  ======
Buffers added on macro clock paths             18      18
Drivers added by splits (buffers and gates)    4       22
Hold buffers added                             76      175
Cells resized                                  23      19
Cells moved by legalization (resized ones)     10      14
Nets routed again                              216     464
=============================================  ======  ======

On the base the resized drivers went ``BUFx16f`` to ``BUFx24`` (5),
``BUFx12f`` to ``BUFx24`` (3) or ``BUFx16f`` (3), ``BUFx6f`` to ``BUFx8``
(3) or ``BUFx12f`` (1), ``BUFx8`` to ``BUFx12f`` (1) and ``ICGx6p67DC`` to
``ICGx8DC`` (2). The base's four splits copied three ``BUFx12f`` and one ``BUFx24``, and the
grade's 22 copied eleven ``BUFx16f``, four ``BUFx24``, one ``BUFx12f`` and six
``ICGx8DC`` gates.

The placement with the new cells in magenta, base and grade:

.. image:: r24_base_repair_placement.png

.. image:: r24_g1000_repair_placement.png

The cells within 15 um of the new ``BUFx12f`` of ``u_guest_cache.u_way1``
(magenta), at the macro's north-west corner, with the routed wires of its
two nets in white. The long wire along the macro's north edge comes from
the first buffer beside the old net's driver.

.. image:: r24_base_macro_clock.png

4. Macro arrival
================

The macros' clock arrival at SS and FF before the repair and after it, in
ps on the stage's extraction, is listed below for the base. The first buffer of
each path was chosen from ``BUFx2`` to ``BUFx12f``.

================================  ========  ===============  ===============
Macro                             Buffer    SS before/after  FF before/after
================================  ========  ===============  ===============
``u_axi_read.u_line_buffer``      BUFx4f    222.6 / 219.7    113.4 / 112.5
``u_guest_cache.u_way0``          BUFx12f   218.1 / 219.8    117.9 / 114.6
``u_guest_cache.u_way1``          BUFx4     236.8 / 214.9    121.8 / 106.8
``u_host_cache.u_way0``           BUFx4     213.4 / 216.1    115.8 / 113.0
``u_host_cache.u_way1``           BUFx4     244.2 / 235.7    127.5 / 119.5
``u_lookup.u_tlb_way0``           BUFx4f    220.1 / 217.0    116.3 / 119.4
``u_lookup.u_tlb_way1``           BUFx6f    220.4 / 216.0    114.3 / 119.6
``u_lookup.u_tlb_way2``           BUFx12f   224.6 / 233.1    113.0 / 117.1
``u_lookup.u_tlb_way3``           BUFx4     217.5 / 214.3    107.2 / 106.4
================================  ========  ===============  ===============

Six of the nine keep their arrival within 5.3 ps at both corners.
``u_guest_cache.u_way1`` arrives 21.9 ps earlier at SS and 15.0 ps at FF,
because even the smallest first buffer that keeps the slew target on its
41 um path is early, ``u_host_cache.u_way1`` 8.5 ps and 8.0 ps earlier,
and ``u_lookup.u_tlb_way2`` 8.5 ps later at SS. On the grade every macro
stays within 7.7 ps of its arrival at both corners.

5. Before and after
===================

The own clock-slew check measured every pin of the clock network of the
final layouts of release 1.5 (run r25) at each corner in both modes, which
gave the same figures in ``func`` and ``shift``. The worst pin of each kind
at SS, FF and TT is listed below against run r20 on the layouts of release
1.4, with the pins over 55 ps at SS on ``clk`` in parentheses.

=======  ======  ======================  ======================  ======================  ======================
Layout   Corner  Buffer, r20 / r25       Gate, r20 / r25         Register, r20 / r25     Macro, r20 / r25
=======  ======  ======================  ======================  ======================  ======================
base     SS      124.3 (92) / 51.4 (0)   78.7 (22) / 51.2 (0)    43.1 / 43.1             101.3 (8) / 26.4 (0)
base     FF      80.5 / 45.9             50.7 / 47.8             27.3 / 27.1             71.4 / 15.3
base     TT      94.3 / 46.7             56.2 / 47.9             30.1 / 30.1             80.6 / 19.0
eco1     SS      124.3 / 51.4            78.7 / 51.2             43.1 / 43.1             101.3 / 26.4
eco2     SS      125.2 / 52.5            78.7 / 51.2             43.2 / 43.1             102.0 / 26.4
g1000    SS      122.2 (279) / 51.2 (0)  63.8 (3) / 48.8 (0)     40.7 / 40.7             97.5 (6) / 26.9 (0)
g1000    FF      80.8 / 40.6             35.2 / 32.7             31.6 / 31.6             68.4 / 15.6
g1000    TT      93.7 / 43.8             43.1 / 36.7             33.1 / 33.1             77.4 / 19.4
=======  ======  ======================  ======================  ======================  ======================

The sign-off figures of run r25 against release 1.4 (run r22) are listed
below. Setup is at SS and hold at FF, both in ``func``, where they are
worst. The clock figures are the sign-off's, the mean register arrival at
SS and FF, the skew and the port skew.

===============================  ===============  ===============  ===============  ===============
Figure                           Base r22 / r25   eco1 r22 / r25   eco2 r22 / r25   g1000 r22 / r25
===============================  ===============  ===============  ===============  ===============
Setup slack, ps                  +69.3 / +44.4    +44.0 / +38.1    +72.6 / +46.1    +26.2 / +20.4
Hold slack, ps                   +12.6 / +4.9     +7.2 / +4.9      +11.1 / +4.9     +10.4 / +5.9
Shift setup slack, ns            4.589 / 4.586    4.586 / 4.580    4.585 / 4.584    4.589 / 4.589
Mean arrival of ``clk`` at SS    227.2 / 223.2    227.3 / 223.3    227.4 / 223.4    225.1 / 224.5
Mean arrival of ``clk`` at FF    131.8 / 131.9    131.9 / 131.9    131.9 / 131.9    132.0 / 132.1
Skew, ps                         58.6 / 46.6      58.6 / 46.6      58.6 / 46.7      53.0 / 61.3
Port skew, ps                    22.8 / 25.4      22.8 / 25.4      22.8 / 25.5      28.7 / 13.7
Insertion, own check, ps         285.9 / 262.8    286.0 / 262.8    285.9 / 262.9    282.7 / 280.5
Skew, own check, ps              70.0 / 51.8      70.0 / 51.8      70.0 / 52.0      71.7 / 67.3
Static drop VDD / VSS, %         1.28 / 1.85 to   1.28 / 1.85 to   1.28 / 1.85 to   1.21 / 1.66 to
                                 1.29 / 1.85      1.28 / 1.85      1.29 / 1.85      1.21 / 1.66
Power, mW                        83.76 / 83.88    83.78 / 83.90    83.81 / 83.93    93.01 / 93.20
Placed cells                     49,016 / 49,114  49,076 / 49,175  49,123 / 49,221  49,414 / 49,629
Cells changed by the revision    n/a              62 / 63          127 / 127        n/a
===============================  ===============  ===============  ===============  ===============

The setup slack fell on the AXI4 read-data inputs (``axi_rvalid`` into
``u_axi_read.r_data_q``), whose registers sit under nets whose drivers the
repair resized, so they clock earlier against the same port budget. The
grade's worst path stays ``inv_cmd_valid`` into ``u_inval.command_q``. On
``eco1`` the worst path is still its merge flag ``exact_found_q``, which
joins a leaf that now clocks earlier. The hold slack fell on a scan link
(``u_replay_queue.g_entry[3].request_bank_q[71]`` to
``u_slot_table.g_slot_bank[7].request_bank_q[94]``) and on the line
buffer's write data, +5.5 ps at ``wd_in[222]``, after the 10 ps macro
margin. The grade's skew rose from 53.0 ps to 61.3 ps, within the 80 ps
target. The split nets below the clock gates moved their registers'
arrival, but the skew's change was not traced register by register. The SLVT share stays 3.2% on the base and 2.9% on the
grade, and DRC and LVS are clean as sign-off runs them.

6. Worst paths
==============

The worst path of each mode, corner and check on the repaired base and
grade, from ``make worst-paths`` on the build of run r25. The report times
the sign-off's parasitics with the layout tool's timer, which reads up to
0.7 ps apart from the sign-off.

======  ======  =======  ======  ==========  =========================================================================================================
Grade   Mode    Corner   Check   Slack       Path
======  ======  =======  ======  ==========  =========================================================================================================
base    func    SS       setup   44.1 ps     ``axi_rvalid`` to ``u_axi_read.r_data_q[203]``
base    func    SS       hold    22.4 ps     ``u_walker.step_slot_q[0]`` to ``u_walker.g_state[9].state_bank_q[84]``/SI
base    func    FF       setup   246.3 ps    ``axi_arready`` to ``u_axi_read.queue_line_q[27]``
base    func    FF       hold    4.9 ps      ``u_replay_queue.g_entry[3].request_bank_q[71]`` to ``u_slot_table.g_slot_bank[7].request_bank_q[94]``/SI
base    shift   SS       setup   4548.6 ps   ``u_slot_table.g_slot_bank[0].request_bank_q[31]`` to ``scan_out[3]``
base    shift   FF       hold    4.9 ps      as in ``func``
g1000   func    SS       setup   19.9 ps     ``inv_cmd_valid`` to ``u_inval.command_q[66]``
g1000   func    SS       hold    31.8 ps     ``u_slot_table.complete_index_q[2]`` to ``u_slot_table.fault_record_q[10]``/SI
g1000   func    FF       setup   210.4 ps    ``axi_arready`` to ``u_axi_read.queue_id_q[1]``
g1000   func    FF       hold    6.6 ps      ``u_axi_read.r_data_q[221]`` to ``u_axi_read.u_line_buffer.u_macro/wd_in[221]``
g1000   shift   SS       setup   4559.4 ps   ``u_slot_table.g_slot_bank[13].request_bank_q[73]`` to ``scan_out[3]``
g1000   shift   FF       hold    6.6 ps      as in ``func``
======  ======  =======  ======  ==========  =========================================================================================================

The paths that the plan names were read from the sign-off's endpoint
tables at SS (setup) and FF (hold) in ``func``.

===============================================  ===============  ===============
Path class                                       Base r22 / r25   Grade r22 / r25
===============================================  ===============  ===============
TLB way read to tag compare, setup, ps           +779.1 / +777.2  +654.5 / +551.9
Any macro-launched path, setup, ps               +224.4 / +215.9  +165.7 / +146.9
Paths into the macros, setup, ps                 +217.4 / +194.2  +139.9 / +160.5
Paths into the macros, hold at FF, ps            +16.1 / +5.5     +13.7 / +5.9
===============================================  ===============  ===============

The TLB read keeps more than half a period of setup on both layouts, so it
still has no need of a spare stage under the 5-cycle hit bound.

7. Sign-off excerpt
===================

The last lines of the five whole runs of release 1.5 (run r25)::

    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base's electrical, clock and IR lines::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD 1.2854 % (at most 2), 9 mV at clkbuf_5_15__f_clk (244.728, 22.41)
    drop/VSS 1.8484 % (at most 2), 12.9 mV at u_lookup.u_tlb_way0.u_macro (11.816, 44.064)

The own clock-slew check on the base and on the release 1.4 base, which it
must fail (``make check-slew-fails``)::

    clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 51.4 ps against 55.0 ps (slow func clk) pass
    clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 55.0 ps (slow func clk) FAIL
    check-slew rejects the bad input, as it must

The first attempt at the release run, with the macro-input hold step but
without the slew check on its buffers, failed the base::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst hold12338/Y 0.3749 ns (at most 0.32), hold12339/Y 0.368 ns (at most 0.32)


8. Not checked
==============

The stage's own timer reads the flow's constraints with ``scan_en`` free.
On the grade it reports -7.6 ps of setup from ``scan_en`` to the enable
inputs of two copied clock gates and one resized one, a path that the
functional mode cuts with ``scan_en`` at 0 and that the shift mode times at
10 ns. It was read and left. The macro arrivals above come from the
stage's timer, not from the sign-off's. The macro views are typical only,
so the macro clock pin load and the macros' timing are the same at every
corner. The fallback of the specification (a rebuilt tree) was not needed
and not tried.
