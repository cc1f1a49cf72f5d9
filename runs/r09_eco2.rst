.. ----------------------------------------------------------------------------
.. r09_eco2.rst : revision eco2 on the routed base of run r07
.. ----------------------------------------------------------------------------

==============================================
r09 Revision eco2, no fill after invalidation
==============================================

1. Change
=========

Revision eco2 is the no-fill flag of section 14.3 of the specification, as
the patch ``eco/eco2.patch``: 24 flags ``u_slot_table.no_fill_q``, the gate
on the TLB and walk-cache fills, the drop of a walk-cache fill waiting for
its port when the sweeps start, the mark of a flagged response and the hold
of the completion record. ``make eco2-layout`` built it on the routed base of
run r07 as for eco1 (run r08). The layout was built from commit 0612ce3.

2. Edit
=======

The table gives the size of the change.

==========================================  =====
Cells                                       eco2
==========================================  =====
Changed compare points of the netlist          42
Added by the edit, gates                      100
New registers                                  24
Added by timing repair                          3
Added, total                                  127
Moved                                           0
Removed (left without loads)                   20
Resized (threshold swaps, same outline)        28
Spare gates reused                             21
==========================================  =====

Each new flop is a scan flop on the plain ``clk`` leaf of a nearby slot
table register, spliced into that register's chain. Four chains grew: 4, 9
and 12 by one flop to 837 and chain 8 by 21 to 857. The layout step rewrote
the chain report, and the frozen table lists the 24 flops as clock-tree
exceptions and the 20 removed cells as placement exceptions. eqcheck proved
the routed netlist equal to the patched RTL, and the supply wiring below M8
equals the base's.

3. Timing
=========

The flow's own figures on its extraction read as below, in ps.

==============  ===============  ===============
Scene           Before (base)    After (eco2)
==============  ===============  ===============
Setup, SS       +59.85           +59.85
Hold, SS        +34.44           +34.45
Setup, FF       +253.71          +253.71
Hold, FF        +12.08           +11.53
==============  ===============  ===============

The worst setup path of the base is unchanged; the new enables and the
completion hold have more slack than the AXI4 read paths.

4. Placement
============

The picture shows the new gates and flops in magenta, at the slot table,
and the reused spares at the write-enable drivers.

.. image:: r09_eco2_placement.png
   :width: 600

5. Sign-off
===========

The whole sign-off of the revision is part of the release run
(``runs/r10_release.rst``).
