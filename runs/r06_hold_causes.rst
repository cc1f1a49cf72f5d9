.. ----------------------------------------------------------------------------
.. r06_hold_causes.rst : spare gates, hold buffers at their causes
.. ----------------------------------------------------------------------------

==============================================
r06 Spare gates and hold buffers at their causes
==============================================

1. Purpose
==========

The base of run r04 carried 6,802 hold buffers, about 13% of its placed
cells, and no spare gates for the two functional changes. This run adds the
spare gate groups and removes hold buffers at their causes. It ran three
layouts to routing and one whole sign-off, which failed on static drop, so
the grid was changed in run r07.

2. Hold buffers by endpoint class
=================================

``make hold-buffers`` charges each hold buffer of the final database to the
first loads downstream of it that are not buffers
(``flow/report_hold_buffers.tcl``). The table gives the classes of the r04
database, as read before any change.

=====================================  =====
Endpoint class (r04)                   Count
=====================================  =====
Scan input (SI of a scan flop)         4,817
Logic gate input                         919
Register data input (D)                  850
TLB way write data                       140
Host walk cache address                   31
Guest walk cache address                  20
Line buffer write data                    16
TLB way address                            7
TLB way and line buffer others             2
Total                                  6,802
=====================================  =====

3. Causes read from the paths
=============================

Scan inputs
  At the clock tree's output, before any repair, 135 of 13,582 scan inputs
  missed hold at the fast corner, and 5,800 had between 0 and 20 ps of
  slack. Clock-to-output of the scan flop is about 42 ps, so a scan input fed
  from a flop on the same leaf keeps about 30 ps; one fed from another leaf
  loses the skew between the leaves. The chains had been cut by location
  before the tree existed, and 9,894 of 13,565 scan inputs were fed from a
  flop on another clock net. The margins of 10 ps after the tree and 15 ps at
  global route then buffered every scan input under those slacks.

Macro inputs
  The SRAMs need 50 ps of hold in their typical-only views, derated by 10%.
  Their address, data and read paths had 206 to 457 ps of setup slack in
  r04, so an earlier clock at the macros costs nothing that is needed.

Register data and logic gate inputs
  A sample of 400 hold buffers before register data inputs found 376 on
  paths from input ports, whose minimum input delay of 0 ps counts from the
  registers' mean clock arrival. These buffers follow from the port budgets,
  not from the layout.

4. Changes
==========

All changes went into the flow, none into the RTL.

* ``flow/scan_order.tcl`` (new stage after the tree): the flops of each
  clock are ordered leaf by leaf, leaves in a serpentine by their centres,
  and the sequence is cut again into the same 16 and 1 chains.
  ``cts_repair.tcl`` runs ``repair_design`` on the restitched scan nets.
* ``flow/cts.tcl``: each macro joins the net one level above its nearest
  register leaf, about 20 ps ahead of the registers around it.
* ``flow/kit.tcl`` and the repair stages: the HB delay cells, barred with the
  other small cells, are freed for hold repair.
* Hold margins of 5 ps after the tree and at global route, with the final
  repair on extracted wires as before.
* ``flow/spares.tcl`` (new stage after global placement): 130 spare gates in
  11 groups with 19 tie cells, as section 14.1 of the specification lists.

5. Results
==========

The table follows the hold buffers through the steps. Each step is a layout
to routing on the same netlist. Setup and hold are the flow's own figures
after routing, on its extraction.

=========================================  =========  ========  ========  ======  =======
Step                                       Hold bufs  Scan in   Cells     Setup   Hold
=========================================  =========  ========  ========  ======  =======
r04, as signed off                         6,802      4,817     53,616    +43.3   +13.2
Chains leaf by leaf inside each chain,     3,328      1,182     50,423    +49.2   +7.3
macro clock, 5 ps margins
Chains cut again by leaf                   2,427        256     49,872    +52.6   +9.6
HB delay cells for hold                    1,541        259     49,608    +51.1   +11.3
=========================================  =========  ========  ========  ======  =======

Scan inputs fed from another clock net fell from 9,894 to 1,170. The whole
sign-off of the last step (commit 7294246) passed 26 groups and failed two::

    PASS  slack        36 of 36 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.2693 % (at most 2), 15.9 mV at clkbuf_5_12__f_clk (139.158, 69.39)
            fail drop/VSS: 2.0133 % (at most 2), 14.1 mV at clkbuf_leaf_0_clk (35.64, 64.26)
    FAIL  gatesim      23 of 24 items passed
            fail final/test=bridge_reset,seed=6: fails from ones: no verdict after 20 minutes
    figures: cell_area_um2=8765.2 power_mw=83.724 setup_slack_ns=0.057216 hold_slack_ns=0.010546

6. Diagnosis of the two failures
================================

Drop
  Both worst points are strong clock buffers (BUFx12f, 25 and 18 uW) at the
  end of a row beside a macro. The grid was unchanged from r04 (same strap
  and via counts on both nets). The 18 nm M1 and M2 rails are the largest
  resistance between a cell and the straps, and with M5 every 10.8 um for
  each net a row end can lie 10 um from its strap. The same drop analysis,
  run by hand on this database, gave 2.27% and 2.01%, and with M5 every
  5.4 um 1.29% and 1.85%. Run r07 takes that change.

Gate simulation
  The register bridge test simulates one millisecond. On the final netlist
  one of its runs took 1,148 s of wall time under the load of the whole
  sign-off, and the run from all ones passed in 1,231 s when repeated alone
  (``BENCH PASS``). The tools' time-outs are doubled (``patience = 2`` in
  the configuration), since the flat netlist of this size needs them.

7. Not checked
==============

The intermediate steps were judged by the flow's figures only. The hold
buffers before register data inputs (744 in r07) were not reduced, since
the port budgets cause them.
