.. ----------------------------------------------------------------------------
.. r01_first_place.rst : first synthesis and placement at 16 walk slots
.. ----------------------------------------------------------------------------

=======================================
r01 First synthesis and placement
=======================================

1. Purpose
==========

The first run took the complete RTL at its planned size of 16 walk slots
through synthesis and global placement on the designed floorplan, to count
cells and to read the placed timing before any layout work beyond placement.

2. Results
==========

Synthesis gave 36,145 cells at 16 slots. Placement at SS with scan flops,
clock gates, 5% OCV and 33 ps uncertainty read as below (from the flow's
``place_func.txt``).

::

    mode                 func
    cells                40020
    slvt_share_pct       5.3
    cell_area_um2        7296.9
    macro_area_um2       12791.9
    utilization_pct      49.2
    setup_wns_ps         127.0
    setup_tns_ps         0.0

The worst paths ran from the walker's context lookup registers into the
context table's result registers (22 to 23 levels) and from the AR queue count
into the walker's busy flags (18 levels). The line buffer stood in the
north-east corner of the band, the position the plan gives when the row does
not fit.

3. Decisions
============

The specification sets the slot count to the value in 12 to 24 whose cell
count lies nearest 50,000. With about 580 cells a slot, 24 slots give 40,762
cells, so ``WALK_SLOTS`` became 24 (run r03). The placed timing met the 5%
bound with margin, so no RTL change was needed for timing at this stage.
