.. ----------------------------------------------------------------------------
.. r08_eco1.rst : revision eco1 on the routed base of run r07
.. ----------------------------------------------------------------------------

==========================================
r08 Revision eco1, attach by 2 MB region
==========================================

1. Change
=========

Revision eco1 is the merge by 2 MB region of section 14.2 of the
specification, as the patch ``eco/eco1.patch``. ``make eco1-layout`` applied
it to a copy of the sources, synthesized the copy with the base's script,
found the edit of the routed base of run r07 by proof
(``flow/eco_cones.py``) and made it with ``flow/eco_layout.tcl``. The base
cells stayed in place, and only the changed nets were routed again. The
layout was built from commit 0612ce3.

2. Edit
=======

The table gives the size of the change. The bound of 300 counts added and
moved cells.

==========================================  =====
Cells                                       eco1
==========================================  =====
Changed compare points of the netlist       2,840
Added by the edit                             277
Added by timing repair                         16
Added, total                                  293
Moved                                           0
Removed (left without loads)                  215
Resized (threshold swaps, same outline)       391
Spare gates reused                             48
New registers                                   0
==========================================  =====

The edit reuses 48 of the 76 spare gates at the slot table. The change it
makes is the second priority encoder over the region matches, its select
and the replay qualifier of section 14.2. eqcheck proved the routed netlist equal to the patched
RTL (``make eco1-equivalence``: ``Verdict: EQUIVALENT``), and the supply
wiring below M8 equals the base's (``make eco1-supply``).

3. Timing
=========

The flow's own figures on its extraction read as below, in ps.

==============  ===============  ===============
Scene           Before (base)    After (eco1)
==============  ===============  ===============
Setup, SS       +59.85           +28.67
Hold, SS        +34.44           +26.36
Setup, FF       +253.71          +253.54
Hold, FF        +12.08           +9.77
==============  ===============  ===============

On the sign-off command's extraction (``check_eco1``, groups frozen, equiv,
slack, clocks, electrical, placement, routing, lvs and the goal on changed
cells, all passing), setup is +59.4 ps and hold +9.7 ps. The ten worst setup
paths in functional mode at SS now include the new merge logic, from the
registered region match to a walker state gate and state bank, against the
AXI4 read paths that led the base's list (run r07, section 5)::

    55.7 ps  u_axi_read.queue_count_q[0]/QN     -> u_walker.busy_q[20]/D                  44 pins
    56.7 ps  u_slot_table.ahead_region_q[0]/QN  -> u_walker.g_state[12].u_state_gate/ENA   30 pins
    60.5 ps  u_axi_read.queue_count_q[0]/QN     -> u_walker.busy_q[6]/D                   46 pins
    67.2 ps  u_slot_table.ahead_region_q[0]/QN  -> u_walker.g_state[13].state_bank_q[97]/D 34 pins

The worst hold paths at FF are scan inputs fed from the walker's
``past_level2_q`` flops, whose outputs now also load the new region logic,
at 9.7 to 12.6 ps, against 12.6 ps in the base.

4. Placement
============

The picture shows the new cells in magenta, at the slot table, beside the
reused spares.

.. image:: r08_eco1_placement.png
   :width: 600

5. Sign-off
===========

The whole sign-off of the revision is part of the release run
(``runs/r10_release.rst``).
