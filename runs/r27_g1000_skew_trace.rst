.. ----------------------------------------------------------------------------
.. r27_g1000_skew_trace.rst : the grade's sign-off skew after the clock repair
.. ----------------------------------------------------------------------------

====================================================
r27 The grade's sign-off skew after the clock repair
====================================================

1. Figure
=========

The sign-off's clock skew of ``djembe_ptw_g1000`` rose from 52.97 ps in
release 1.4 (run r22) to 61.33 ps in release 1.5 (run r25), within the
specification's 80 ps. The figure is the spread of the sign-off's sink
arrivals of ``clk``, each the mean of the early and late rising-edge arrival
at a register clock pin. SRAM clock pins are not sinks, so 13,370 register
pins count. SS sets the figure in both modes in both releases.

============  ======  ===========  =============================================================
Release       Corner  Skew, ps     Earliest and latest sink
============  ======  ===========  =============================================================
1.4           SS      52.97        ``u_context_table.g_entry[15].host_root[0]``, ``u_inval.clear_index_q[4]``
1.4           FF      34.32        ``u_replay_queue.g_entry[6].request_bank_q[29]``, ``u_inval.clear_index_q[4]``
1.5           SS      61.33        ``u_replay_queue.g_entry[0].request_bank_q[28]``, ``u_replay_queue.g_entry[1].request_bank_q[79]``
1.5           FF      38.98        ``u_replay_queue.g_entry[0].request_bank_q[85]``, ``u_replay_queue.g_entry[1].request_bank_q[79]``
============  ======  ===========  =============================================================

2. Method
=========

Both layouts (``6_final.def``, MD5 ``9c372fb7``, and ``7_clock_repair.def``,
``1292c083``) were timed in OpenROAD at SS, one session each, with the
sign-off's own SPEF of each release, its flop libraries and the grade's
functional constraints, the second with the clock-path limit. Every one of
the 13,370 sink arrivals came within 0.001 ps of the sign-off's, and the
worst setup and hold slacks at SS equalled the sign-off's. The paths of the
four pins were listed stage by stage, and the repair's cells were taken
from its cell report and its log. Only SS in ``func`` was traced.

3. Cause
========

Both new extremes are whole gated banks of the replay queue. The 99
registers of entry 0 moved from 215.9 to 231.9 ps down to 196.8 to
210.9 ps, and the 99 of entry 1 from 224.3 to 231.3 ps up to 241.8 to
258.1 ps. Without these two banks the released layout would read 44.4 ps.

==================================================  ==========  =========  =========  =====================
Clock pin                                           Before, ps  After, ps  Change     Role
==================================================  ==========  =========  =========  =====================
``u_context_table.g_entry[15].host_root[0]``        211.10      211.11     +0.01      earliest before
``u_inval.clear_index_q[4]``                        264.07      229.67     -34.40     latest before
``u_replay_queue.g_entry[0].request_bank_q[28]``    218.77      196.76     -22.01     earliest after
``u_replay_queue.g_entry[1].request_bank_q[79]``    231.33      258.08     +26.76     latest after
==================================================  ==========  =========  =========  =====================

The new earliest bank hangs behind two split drivers. The split of the
entry 0 gate's net in pass 1 moved its leaf buffer to the gate's copy
``clock_repair_split_41`` (ICGx8DC), whose net carries 5 leaves and 12 to
13 fF where the gate had 11 leaves and 33 to 36 fF. That takes 19.5 ps off
the gate stage and 7.0 ps off the leaf buffer, whose input slew falls from
70 ps to 26 ps. The copy is itself driven by ``clock_repair_split_75``, a
split of ``clknet_leaf_10_clk`` in pass 3, which adds 1.6 ps.

The new latest bank keeps its cells, but the repair loaded three of its
stages. Its gate, an ICGx2 that the repair never resized, now drives two
BUFx24 inputs, the resized ``clkbuf_0__14978_`` (from BUFx16f) and that
net's split copy ``clock_repair_split_71``, for 11.7 ps more at the gate.
The resized BUFx24 is 6.8 ps slower on the gate's slower output. The leaf
driver above the gate, ``clkbuf_leaf_9_clk``, was resized from BUFx8 to
BUFx10 and now also drives ``clock_repair_split_39`` and
``clock_repair_split_67``, two copies of the entry 6 gate, for 6.4 ps more.
The shared ``clkbuf_4_3__f_clk`` adds 2.8 ps on both new extremes.

The macro driver paths did not raise the figure. They pulled the old latest
register in by 34.4 ps, since the SRAM clock pin of
``u_guest_cache.u_way0`` (25 fF) left ``clknet_6_5__f_clk`` for its own
two buffers, and the sign-off does not count SRAM pins as sinks. None of
the 175 hold buffers is on a clock net, so they moved no arrival.

The repair judges each net by its transition alone. A split speeds up the
loads that it moves and adds load to the driver above, which slows the
other branches of that driver, so gated banks of one unit ended up at both
ends of the spread.

4. Not checked
==============

The paths were traced at SS in ``func`` only. At TT and FF the same two
banks set the figure, as read from the sign-off's sink lists, but those
paths were not traced. The share of each stage change between a resize and
an added load was not separated. The macro arrivals that the repair's log
gives on its own extraction after routing are 4.5 to 21 ps below the
sign-off's late arrivals at the same pins (``u_lookup.u_tlb_way3``
233.5 ps against 253.3 ps), where before the repair the two agree within
3 ps. That gap was not traced. No layout was changed.
