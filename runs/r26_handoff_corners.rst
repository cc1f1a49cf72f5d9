.. ----------------------------------------------------------------------------
.. r26_handoff_corners.rst : hand-off constraints by corner, release 1.5 records
.. ----------------------------------------------------------------------------

=======================================================
r26 Hand-off constraints by corner, release 1.5 records
=======================================================

1. Cause
========

The base's hand-off timing read-back of release 1.5 (run r25) failed at SS
in both modes, with port slacks 5.0 ps looser than the sign-off's against a
tolerance of 3 ps. The flat constraints were written in one session with
both corners loaded. The constraint helper then ranks every register clock
pin by its largest distance from the mean arrival over both corners and
ties every port budget of a clock to the best of them. The sign-off loads
one corner a run and takes the register nearest that corner's mean. On the
repaired base the two choices differ at both corners, and the late arrival
at SS of the pin that the hand-off took is 4.8 ps earlier than that of the
sign-off's.

=========  ======  ===================================================================  =================  =================
Source     Corner  ``clk`` reference pin                                                Early, ps          Late, ps
=========  ======  ===================================================================  =================  =================
Sign-off   SS      ``u_context_table.g_entry[9].guest_root[19]$_SDFF_PP0_/CLK``          200.8              245.7
Sign-off   FF      ``u_walker.g_state[7].state_bank_q[85]$_SDFF_PP0_/CLK``              121.2              142.5
r25 files  SS      ``u_slot_table.g_slot_bank[14].request_bank_q[74]$_DFF_P_/CLK``       205.8              240.9
r25 files  FF      the same pin                                                         121.8              141.9
=========  ======  ===================================================================  =================  =================

The arrivals are the rising edge's derated early and late arrival at each
pin, timed in OpenROAD with one corner loaded, the SPEF of the r25 hand-off
and the functional constraints.

2. Choice of form
=================

A single file for each mode would need one register whose early and late
arrivals match those of the sign-off's registers at both corners. Every
register clock pin of ``clk`` (13,379 of them) was timed at SS and at FF,
each in a session of its own, and ranked by its largest difference from the
sign-off's pins over the four arrivals. The best pin,
``u_context_table.g_entry[5].guest_root[22]$_SDFF_PP0_/CLK``, misses them
by 1.66 ps, and no pin comes within 1 ps. For ``ring_clk``, 189 of 212 pins
come within 1 ps. The session script of this search was a one-off and is not
kept, and the search was made on the base only.

The hand-off therefore holds one file for each mode and corner
(``djembe_ptw_func_slow.sdc``, ``djembe_ptw_func_fast.sdc``,
``djembe_ptw_shift_slow.sdc``, ``djembe_ptw_shift_fast.sdc``). Each is
written by ``flow/handoff_sdc.tcl`` with only its corner loaded, as the
sign-off loads it, so the constraint helper takes the sign-off's register.
The Liberty views and the SPEF of the hand-off are already one for each
corner, and a top's timing pairs each mode with each corner. The timing
views read their corner's functional file without drivers, and the
read-back of the views reads the files with their reference pins removed,
which must then hold the same lines at both corners.

3. Results
==========

The hand-off of all five configurations was built again on the layouts of
run r25, from that run's build folder, with the sign-off reports of r25 as
the reference. In each of the 20 cases of configuration, mode and corner
the files take the sign-off's reference pin of ``clk`` and ``ring_clk``,
read from the sign-off's timing tables. Every read-back check passed.

The largest port-slack difference from the sign-off, in ps, is listed
below for each configuration, mode and corner, against run r25.

=========  ================  ================  ================  ================
Layout     func SS r25/r26   func FF r25/r26   shift SS r25/r26  shift FF r25/r26
=========  ================  ================  ================  ================
Base       5.022 / 0.001     -0.656 / -0.001   5.022 / 0.001     0.657 / 0.001
eco1       -1.339 / 0.001    1.232 / 0.001     -1.340 / 0.001    1.233 / 0.001
eco2       -0.199 / 0.001    0.470 / 0.001     -0.200 / 0.001    0.470 / 0.001
g1000      0.441 / -0.001    -0.191 / 0.001    0.441 / 0.001     -0.191 / 0.001
compact    1.235 / 0.001     1.011 / 0.001     1.235 / 0.001     -1.012 / 0.001
=========  ================  ================  ================  ================

A positive difference reads looser than the sign-off. Paths between
registers stay within 0.001 ps, as before. The base's lines at SS::

    port endpoints 2497, largest difference 0.001 ps (at most 3.000) at max u_ring_node.ring_out_data[3]$_DFF_P_/D pass
    handoff_read_timing func slow: pass
    port endpoints 2531, largest difference 0.001 ps (at most 3.000) at max u_axi_read.queue_line_q[99]$_DFFE_PP_/D pass
    handoff_read_timing shift slow: pass

The timing views read the base's port slacks at most 0.137 ps looser and
17.68 ps tighter than the netlist, as in r25. The hand-off of the base took
170 s.

``make handoff-fails`` then ran on the base's new views. Its fourth fault is
the shift file at SS with the reference pin of ``clk`` replaced by the
register of the r25 files, which reproduces that run's failure::

    FAIL port slack differs from sign-off by -4.001 ps
    handoff_read_timing rejects the bad input, as it must
    FAIL port slack differs from sign-off by 5.022 ps
    handoff_read_timing rejects the bad input, as it must

The first pair is the functional file at SS with front-end budgets 4 ps
longer, and the three earlier faults (library GDS, fast view copied from
the slow one, missing and site-less interpreter) were rejected as well.

4. Records of release 1.5
=========================

The base's record in ``signoff.csv`` came from the repaired base before
the hold step on the macro inputs. It was written again by the recorded
groups of the sign-off on the released base of run r25 (DEF ``56f72c1c``,
synthesized netlist ``0e200054``), from a clone of commit da78ab6::

    signoff run signoff/djembe_ptw.toml --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals --record

All twelve groups passed (``SIGNOFF PARTIAL``, 11 passed, ``frozen`` not
applicable) in 10 min 34 s. The figures that changed are listed below. The
others (cells, areas of die and core, endpoints, exceptions, period, bench)
are as before.

=====================  ==================  ================
Figure                 Before              Released base
=====================  ==================  ================
Setup slack            +48.88 ps           +44.41 ps
Hold slack             +1.74 ps            +4.90 ps
Cell area              8,725.17 um2        8,729.77 um2
Power                  83.879 mW           83.881 mW
Wire length            493,445 um          494,004 um
=====================  ==================  ================

These equal the figures of the base in the release run r25.

The README's picture, ``r26_base_placement.png``, is the released base of
run r25 after its clock repair, drawn by ``flow/layout_maps.py`` (as in
``make layout-maps``) from that run's ``7_clock_repair.def``. Registers are
blue, logic green, hold cells orange, clock buffers red and spare gates
yellow. Hold cells stand in columns beside the SRAMs' pin edges, along the
left edge and beside the line buffer at the lower right.

.. image:: r26_base_placement.png

5. Not run
==========

No layout was built or changed, and no whole sign-off was run. The search
for a single reference pin of section 2 was made on the base only.
