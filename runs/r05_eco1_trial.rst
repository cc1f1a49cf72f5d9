.. ----------------------------------------------------------------------------
.. r05_eco1_trial.rst : trial of the region merge change on the base
.. ----------------------------------------------------------------------------

=====================================
r05 Trial of the region merge change
=====================================

1. Purpose
==========

The first functional change after netlist freeze lets a miss attach to a slot
whose guest walk has passed level 2 when both lie in the same 2 MB region
with the same PASID and domain. The review found that a plain 72-bit compare
would make this cost about 300 cells, so the base keeps the region match, the
page match and a per-slot level-2 signal as named nets. This trial measures
what the change costs on the frozen RTL.

2. Change tried
===============

The trial patch touches ``rtl/ptw_slot_table.sv`` alone. Each slot's merge
condition becomes the exact match, or the region match with the slot past
level 2. A second priority encoder over that condition and a 5-bit select
keep an exact match first. The patch was not committed, because the change
is made later as a script on the routed database.

3. Results
==========

The table gives the synthesized cell counts of base and trial.

===============================  =======  =======  ==========
Count                            Base     Trial    Difference
===============================  =======  =======  ==========
Slot table, hierarchy kept       12,184   12,220   +36
Whole design, flat               40,762   41,052   +290
Registers                        13,582   13,582   0
===============================  =======  =======  ==========

The slot table's +36 cells are the change itself. The flat difference is
mostly synthesis redistributing logic in units that the patch does not touch
(the lookup pipeline fell by 352 cells in the build that keeps hierarchy).
The patched RTL passed all twelve bench runs, and a monitor counted between
3 and 27 region merges a run. The core reset run gave 3,329 region merges,
which was not examined further.

4. Open points
==============

In the patched synthesis the new path from the registered region match
through the second encoder to the slot allocation and a walker clock-gate
enable met the clock by 2.85 ps in the synthesis estimate. An ECO script
on the routed base adds that encoder without resynthesis, so this path is
the first to time in that change. No database script and no equivalence
proof of a patched netlist were run in this trial. The bench does not yet
check the fault order that the change implies.
