.. ----------------------------------------------------------------------------
.. r17_g1000_mesh.rst : 1000 MHz grade, wider M8 supply straps
.. ----------------------------------------------------------------------------

=============================================
r17 Grade 1000 MHz, wider M8 supply straps
=============================================

1. Cause and fix
================

Run r16 missed the static drop limit on VSS by 0.05 points, at the supply
pins of the west TLB way (``u_lookup.u_tlb_way0``) and in the channel east
of it, with the SRAMs at the grade's 6.667 mW. The bump feed points are
fixed, and the nearest VSS bumps lie 24 to 33 um east of that way. The
current of the west macros therefore runs east to them along the
horizontal M6 and M8 straps, and M8 carries most of it. M8 carries no
signals, so its straps were widened from 1.2 um to 2.0 um, the widest that
the technology allows (a first try at 2.4 um stopped the grid generator
with PDN-0107). Pitch, offset and spacing stay, and so do the M9 straps
under the feed points. The change is ``mesh_m8_width`` in
``flow/settings_g1000.tcl``, read by ``flow/grid.tcl``. The 900 MHz grade
keeps 1.2 um.

The layout was rebuilt from the floorplan at 6 threads and again at 8
threads, the thread count of every other run, with the same final DEF. The
sign-off command ran ``--only slack,power,ir`` on it.

2. Sign-off excerpt
===================

::

    PASS  slack        36 of 36 items passed, 222 s
    PASS  power        4 of 4 items passed, 496 s
    PASS  ir           2 of 2 items passed, 730 s
    figures: power_mw=93.014 period_ns=1 setup_slack_ns=0.026207 hold_slack_ns=0.01043

The drop items read::

    drop/VDD 1.2106 % (at most 2), 8.47 mV at u_lookup.u_tlb_way3.u_macro (96.488, 44.064)
    drop/VSS 1.6577 % (at most 2), 11.6 mV at u_lookup.u_tlb_way0.u_macro (11.816, 44.064)

3. Figures before and after
===========================

The table compares runs r16 and r17, by the sign-off command, and the
worst setup slack of each class by the flow's timer on the sign-off
extraction (``make GRADE=g1000 path-classes``).

=====================================  ===========  ===========
Figure                                 r16          r17
=====================================  ===========  ===========
Drop, VSS                              2.05%        1.66%
Drop, VDD                              1.38%        1.21%
Setup slack, func, SS                  +23.0 ps     +26.2 ps
Hold slack, worst corner               +10.0 ps     +10.4 ps
Power on the workload, TT              93.04 mW     93.01 mW
Front-end inputs (flow's timer)        n/r          +59.0 ps
AXI4 inputs into the read queue        n/r          +25.7 ps
Registers into ``u_regs``              n/r          +32.7 ps
Registers into ``u_context_table``     n/r          +57.3 ps
Registers into ``u_walker``            n/r          +60.3 ps
=====================================  ===========  ===========

The setup slack moved by 3 ps with the grid alone. The wider straps change
the via arrays down to the lower layers and so the placement and routing
around them. The paths were not compared one by one. The drop maps of
this run follow, VSS first, on the scale of the 14 mV limit, and then the
placement (registers blue, logic green, hold cells orange, clock red,
spares yellow).

.. image:: r17_g1000_drop_vss.png
   :width: 45%

.. image:: r17_g1000_drop_vdd.png
   :width: 45%

.. image:: r17_g1000_placement.png
   :width: 60%

Not run: the function groups, proofs, DRC and LVS, which the whole run
r18 covers.
