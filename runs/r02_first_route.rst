.. ----------------------------------------------------------------------------
.. r02_first_route.rst : first clock tree, routing and GDS at 16 slots
.. ----------------------------------------------------------------------------

==================================
r02 First clock tree and routing
==================================

1. Failure
==========

The first layout taken to GDS gave a clock tree that missed the skew target.
The project's clock check read, on the extracted layout at SS::

    insertion max 299.1 ps   skew 96.9 ps   (limit 80 ps)

The latest sinks were the macros' clock pins, at up to 299 ps. Clock-pin
slew at the typical corner was 135 ps, against the sign-off limit of 60 ps,
where two macro clock pins of 25 fF each hung on one BUFx4 leaf.

2. Cause and fix
================

The tree builder gave the SRAMs a tree of their own, balanced against the
registers only coarsely, and the leaf that took two macros was overloaded.
``flow/cts.tcl`` now takes the macros' clock pins off the net for the build,
gives each macro a register leaf of its own near its channel afterwards, and
raises that leaf's driver to the strongest tree buffer. Leaf clusters were cut
to 24 sinks within 30 um.

3. After
========

On the next layout the clock check read::

    insertion max 242.6 ps, mean 223.6, min 202.1   skew 40.5 ps

and the worst clock-tree pin slew was 54.0 ps at the typical corner.
