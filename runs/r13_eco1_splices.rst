.. ----------------------------------------------------------------------------
.. r13_eco1_splices.rst : revision eco1 with its review fixes, spliced
.. ----------------------------------------------------------------------------

==========================================================
r13 Revision eco1 with the fixes of E1-1 to E1-3, spliced
==========================================================

1. Change
=========

Revision eco1 now carries the fixes of review findings E1-1 to E1-3 and the
exact-match flag of finding E1-8 (Djembe-PTW Design Review, section 3), as
``eco/eco1.patch`` of commit 735fb11. Against release 1.1 (run r08, edit
as in run r12) the region term of each slot is written at the slot table's
kept page match, the walker's level-2 mark at a kept net beside
``reached_level2``, and the three inputs of the region term come from new
flops (``l3_replay_q``, ``lower_full_q``, ``exact_found_q``). The layout
below was built by the release run r15 from a clean checkout of commit
735fb11 on the routed base of run r07, whose final DEF has the checksum of
runs r11 and r12. The same layout, with the same DEF checksum, was built in
the working build before.

The edit was derived from the change (``eco/README.rst``, section 3).
``eco/eco1.splice`` names two pairs of kept nets, and the edit script moves
the loads of the base nets that carry ``slot_page_match`` and
``reached_level2`` to copies of ``slot_merge_term`` and ``level2_mark``.
The new registers' inputs are then matched against the spliced netlist, so
they reuse the base's next-state nets of the match registers and of the
replay queue. The edited netlist is proved equal to the revision's
synthesis at every register, and the equivalence check proved the routed
netlist equal to the patched RTL (``make eco1-equivalence``: ``Verdict:
EQUIVALENT`` in under a minute).

2. Edit
=======

The table gives the size of the change against release 1.1. The bound of
300 counts added and moved cells.

==========================================  ===========  ===========
Cells                                       Release 1.1  This run
==========================================  ===========  ===========
Changed compare points of the netlist       2,840        2,843
Registers paired across a form suffix       0            62
Points left to the cones after splicing     n/a          0
Added by the edit, gates                    277          56
New registers                               0            3
Spare gates reused                          48           4
Added by timing repair                      16           3
Added, total                                293          62
Moved                                       0            0
Removed (left without loads)                215          2
Resized (threshold swaps, same outline)     391          30
Nets routed again                           1,410        330
==========================================  ===========  ===========

The function of the change is small. The units synthesized with hierarchy
kept (``make units``, ``make eco1-units``) give the slot table 12,065 cells
against the base's 12,184 and the walker 9,183 against 9,157, but units
that the revision does not touch move as much between the two builds (the
context table by 76 cells, the lookup pipeline by 115), so these counts do
not resolve a change of this size. The edit itself is the better measure:
its 56 gates are 24 merge terms (AO32 and OA33 cells), the OR of the exact
matches into ``exact_found_q`` (8 OA22 and a small tree), the replay flag
and lower-half flag, and the level mark. Of the 28 spare gates at the slot
table that release 1.1 left free, 4 are reused; the copied cells are mostly
AO32 and OA33, of which the spare groups hold few.

Of the 2,843 changed compare points, 62 were registers that the new
synthesis named with another form suffix (``$_DFFE_PP_`` for the base's
``$_SDFFE_PP0P_``, for example ``u_replay_queue.wait_any_q[0]``). Without
the pairing by name the script took them as new registers, and the first
trial of this revision added 567 cells with 56 registers. The rest of the
points are reached by the merge decision within the cycle, and the splice
of the 24 page-match nets alone leaves none of them changed.

3. Resized cells
================

The layout step swapped the threshold voltage of 30 cells on the changed
nets, against 391 in release 1.1. ``make eco1-resized`` reports the worst
path through each on the release run's parasitics. The groups are listed
below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 44

   * - Cells
     - Swap
     - Setup at SS
     - Worst path through them
   * - 9 AND2 and AO32 of the base's pick input, where each slot's
       ``slot_merge_term`` now enters (``_42898_`` to ``_42953_``)
     - 8 R or L to L or SL, 1 R to L
     - +112 to +159
     - ``u_lookup.l3_replay_q`` through the pick to ``exact_found_q``,
       ``lower_full_q`` or the walker's state gate 0
   * - 3 reused spare AO32 that now form merge terms
       (``spare_slot_merge_24``, ``_26``, ``spare_slot_allocate_24``)
     - R to L
     - +162 to +183
     - the same paths
   * - 6 AND4, AND5 and INV of the L2 slot compares, which now also feed
       ``exact_found_q`` (``_64723_`` to ``_66357_``)
     - 3 R to L, 3 L to R
     - +35 to +177
     - ``u_lookup.l2_request_q`` to ``u_slot_table.exact_found_q``, the
       revision's worst setup path
   * - 7 OR4 and OR5 of the fault pick, on the ``finished_q`` nets that now
       also feed the merge terms (``_61742_`` to ``_61772_``)
     - SL or L to R
     - +186 to +228
     - ``finished_q`` and ``fault_index_q`` to ``fault_record_q``
   * - 4 flops ``u_replay_queue.valid_q`` 1, 3, 4 and 7, whose outputs now
       also feed ``lower_full_q``
     - L or SL to R
     - +196 to +244
     - ``valid_q`` to ``lower_full_q``; hold at FF +30 to +37 on their scan
       outputs
   * - ``rebuffer3886``, the buffer of ``reached_level2`` that now carries
       ``level2_mark``
     - L to R
     - +214
     - ``u_walker.step_slot_q`` to ``past_level2_q``

4. Timing
=========

The sign-off figures of the release run, worst slack per mode and corner,
are listed below in ps, against release 1.1 (run r12).

==========================  ===========  ===========
Scene                       Release 1.1  This run
==========================  ===========  ===========
Setup, functional, SS       +59.4        +44.0
Hold, functional, SS        +26.3        +25.2
Setup, functional, FF       +250.7       +250.8
Hold, functional, FF        +9.7         +7.2
Setup, scan shift, SS       +4,582.7     +4,586.3
Hold, scan shift, FF        +9.7         +7.2
==========================  ===========  ===========

The worst setup path is now the L2 compare into ``exact_found_q``
(``u_lookup.l2_request_q[66]`` to ``u_slot_table.exact_found_q``, 36 pins,
+44.0 ps at sign-off and +35.3 ps in the project's own report, ``make
worst-paths``). The worst hold path at FF is the scan connection of the new
flop ``l3_replay_q`` to the slot table's request bank (+7.2 ps, 2 pins).

Release 1.1's worst paths of each scene, timed again on this layout with
``make path-pairs``, are listed below. The four worst of each kind in the
functional mode at SS and FF are shown. The scan shift mode has the same
hold paths and figures, and its setup paths, which end at ``scan_out``
with more than 4.5 ns to spare, moved by less than 10 ps. Release 1.1's
worst setup paths gain 120 to 190 ps, since the cones that its edit copied
are gone, and its worst hold paths, scan connections of the level flags,
gain 12 to 36 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 15 15

   * - Corner
     - Check
     - Path
     - Release 1.1
     - This run
   * - SS
     - setup
     - ``u_axi_read.queue_count_q[0]/QN`` to ``u_walker.busy_q[20]/D``
     - +55.7
     - +174.2
   * - SS
     - setup
     - ``u_slot_table.ahead_region_q[0]/QN`` to ``u_walker.g_state[12].u_state_gate.u_gate/ENA``
     - +56.7
     - +225.3
   * - SS
     - setup
     - ``u_axi_read.queue_count_q[0]/QN`` to ``u_walker.busy_q[6]/D``
     - +60.5
     - +177.8
   * - SS
     - setup
     - ``u_slot_table.ahead_region_q[0]/QN`` to ``u_walker.g_state[13].state_bank_q[97]/D``
     - +67.2
     - +249.5
   * - SS
     - hold
     - ``u_walker.past_level2_q[19]/QN`` to ``u_walker.lookup_slot_q[3]/SI``
     - +26.3
     - +62.3
   * - SS
     - hold
     - ``u_walker.past_level2_q[18]/QN`` to ``u_walker.past_level2_q[14]/SI``
     - +26.8
     - +63.5
   * - SS
     - hold
     - ``u_walker.past_level2_q[22]/QN`` to ``u_walker.context_lookup_pasid[13]/SI``
     - +28.0
     - +61.4
   * - SS
     - hold
     - ``u_walker.past_level2_q[1]/QN`` to ``u_walker.busy_q[20]/SI``
     - +29.6
     - +68.1
   * - FF
     - setup
     - ``axi_arready`` to ``u_axi_read.queue_line_q[27]/D``
     - +252.0
     - +251.7
   * - FF
     - setup
     - ``axi_arready`` to ``u_axi_read.queue_line_q[14]/D``
     - +252.1
     - +251.8
   * - FF
     - setup
     - ``axi_arready`` to ``u_axi_read.queue_line_q[19]/D``
     - +252.3
     - +252.0
   * - FF
     - setup
     - ``axi_arready`` to ``u_axi_read.queue_line_q[22]/D``
     - +252.3
     - +252.0
   * - FF
     - hold
     - ``u_walker.past_level2_q[19]/QN`` to ``u_walker.lookup_slot_q[3]/SI``
     - +9.7
     - +22.0
   * - FF
     - hold
     - ``u_walker.past_level2_q[18]/QN`` to ``u_walker.past_level2_q[14]/SI``
     - +9.8
     - +22.3
   * - FF
     - hold
     - ``u_walker.past_level2_q[22]/QN`` to ``u_walker.context_lookup_pasid[13]/SI``
     - +10.7
     - +22.5
   * - FF
     - hold
     - ``scan_in[16]`` to ``u_reg_bridge.ring_response_data[25]/SI``
     - +11.5
     - +11.1

5. Supply
=========

Static IR drop in the release run, against release 1.1 (run r12), is
listed below. The supply wiring below M8 equals the base's (``make
eco1-supply``: 50,047 VDD and 50,084 VSS wires and vias at the start and in
the revision).

=====  ===================  ===================
Rail   Release 1.1          This run
=====  ===================  ===================
VDD    1.28%                1.28% (8.98 mV)
VSS    1.85%                1.85% (12.9 mV)
=====  ===================  ===================

The worst points stay at a clock buffer in the line buffer's corner for VDD
and at the west TLB way's supply pins for VSS, as in the base, away from
the slot table. Power on the workload at TT is 83.78 mW, against 83.80 mW
in release 1.1.

6. Placement
============

The picture shows the placed cells, with the cells that the revision added,
reused or resized in magenta, at the slot table beside the spare groups
(yellow) and at the replay queue.

.. image:: r13_eco1_placement.png
   :width: 600

7. Trials on the way
====================

Each trial below was built to layout in the working build, and each decided
the next one.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - RTL and script
     - Result
     - Next
   * - Splice at the page match, registers paired by exact name, the
       review's bound (replay-queue count below 8) and exact matches first
       by a combinational OR
     - 567 cells, 56 of them taken as new registers, 2,567 points left to
       the cones
     - Pair registers across the form suffix
   * - Registers paired, the count and the OR combinational
     - Edit 62 cells. Global-route setup -467 ps: the replay-queue count
       (a 16-input adder) and the OR of 24 exact matches ahead of the pick.
       Repair to -31 ps with 559 cells added
     - Bound from flops, no OR ahead of the pick
   * - Lower-half flag combinational, no exact priority
     - Edit 31 cells. Global-route setup -261 ps through the base's
       free-entry encoder and a fan-out of 24; repair to -3.8 ps with 178
       cells
     - Flags from flops
   * - Flags from flops (``l3_replay_q``, ``lower_full_q``), no exact
       priority
     - Edit 60 cells, setup at SS as the base (+59.85 ps in the flow).
       The review found the exact priority lost (E1-8), and
       ``region_exact_first`` failed
     - ``exact_found_q`` from the next state
   * - ``exact_found_q`` from the L2 compares
     - 1,542 cells: the compares have no net of their own in the base
     - Next state taken from the match registers' own inputs
   * - ``exact_found_q`` from the next-state nets, new flops matched
       before the splice
     - 178 cells, the allocation copied, since its base nets change with
       the splice
     - Match the new flops against the spliced netlist
   * - As released here
     - 59 cells, 62 with repair, +15.6 ps setup at SS in the flow
     - The equivalence check ran out of its budget at 1,290 s with 110
       registers unpaired: the register ladder still had the revision's
       names. With the ladder renamed as well, it proves in under a
       minute

8. Not checked
==============

The by-unit cell counts carry the noise given in section 2. Timing through
the SRAMs rests on typical-only views with a 10% derate, as for the base.
