.. ----------------------------------------------------------------------------
.. r14_eco2_method.rst : revision eco2 through the spliced edit script
.. ----------------------------------------------------------------------------

===================================================
r14 Revision eco2 through the spliced edit script
===================================================

1. Change
=========

Revision eco2 (no fill after an invalidation, specification 14.3) went
through the edit script of commit 735fb11, the one that built the spliced
edit of eco1 (run r13), in the release run r15 from a clean checkout of
that commit. Its RTL is that of release 1.1.

2. Edit
=======

Eco2 names no splice. Its change sits at the inputs of registers and of the
TLB and walk-cache write enables, and in 24 new no-fill flags, so each of
its 42 changed compare points is itself the place where the new function
starts, and there is no kept net inside the logic whose loads could take a
new function instead. No register of the new synthesis differs from the
base's in its form suffix. The script therefore gives the edit of release
1.1 byte for byte (``eco_edit.tcl`` of runs r12 and r15 compare equal), and
the final DEF has the checksum of runs r11 and r12. The release 1.1 edit is
kept, with the figures below, the same for both.

==========================================  ===========  ===========
Cells                                       Release 1.1  This run
==========================================  ===========  ===========
Changed compare points of the netlist       42           42
Added by the edit, gates                    100          100
New registers                               24           24
Spare gates reused                          21           21
Added by timing repair                      3            3
Added, total                                127          127
Moved                                       0            0
Removed (left without loads)                20           20
Resized (threshold swaps, same outline)     28           28
==========================================  ===========  ===========

The edit is close to the function. The 24 flags need about two gates each
for their set and clear terms, the OR of flags and pass bits for the fill
engine, the OR of all flags for the invalidation engine, and the selection
of the stepping slot's flag in the walker take about 12 to 24 gates each,
and the write enables and the walk-cache fill engines a few more, about
100 gates in all. The units synthesized with hierarchy kept move by as much
as the change between builds (``r13_eco1_splices``, section 2), so they are
not used as the measure.

3. Timing, supply and placement
===============================

The layout is that of run r09 (picture ``r09_eco2_placement.png``), so its
timing and supply are those of release 1.1 and are not repeated here. The
release run's sign-off figures of eco2 are in ``r15_release_1_2``.
