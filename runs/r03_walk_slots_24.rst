.. ----------------------------------------------------------------------------
.. r03_walk_slots_24.rst : 24 walk slots, line buffer in the row
.. ----------------------------------------------------------------------------

========================================
r03 24 walk slots, first sign-off groups
========================================

1. Change
=========

``WALK_SLOTS`` went from 16 to 24, the value in range nearest 50,000 cells.
The L3 merge and allocate were rebuilt to take only registered inputs, with a
log-depth exact-first priority encoder. The response queue went to six entries
with six credits, which holds every hit accepted with ``fe_rsp_ready`` high to
five cycles. The outline was derived again at 46% starting utilization, and
the line buffer then fitted in the macro row, mirrored, with a 12.7 um pin
channel at the east edge.

2. Sign-off groups
==================

The sign-off command was run group by group on this layout. Placement,
macros, grid, routing, structure, crossings, equivalence with the synthesized
netlist and with the RTL, DRC and LVS passed. Timing failed on hold alone::

    FAIL  slack   hold/func/FF, hold/shift/FF
    setup_slack_ns 0.05119   hold_slack_ns -0.000666
    clock_latency_ns 0.217   clock_skew_ns 0.032   clock_slew_ps 41.2

Other figures of this layout: 40,753 synthesized cells, 53,378 placed cells
with taps, fill and repair buffers, 9,084 um2 of cell area, 51.4% of the core
used, 0 router violations, 0 DRC violations beyond the stock markers, and a
static drop of 1.95% per rail.

3. Cause
========

Hold was repaired on global-route estimates, which left one scan input's
hold about 20 ps better than the extracted wires showed at the fast corner.
Run r04 repairs hold once more on the extracted wires after routing.

4. Cells by unit
================

The count by unit comes from a synthesis that keeps the hierarchy
(``make units``, 42,978 cells in all, against 40,762 flat). The table gives
each unit's cells and registers at 24 walk slots.

=====================  ======  =========
Unit                   Cells   Registers
=====================  ======  =========
Slot table             12,184  3,866
Walker                 9,157   3,062
Lookup pipeline        5,289   1,260
Context table          4,006   1,580
Replay queue           3,409   1,738
AXI read port          2,589   608
Event queue            1,581   517
Registers              1,271   228
Guest walk cache       1,097   201
Host walk cache        764     161
Register bridge        563     181
Ring node              454     117
Invalidation engine    328     96
Checker                45      0
=====================  ======  =========
