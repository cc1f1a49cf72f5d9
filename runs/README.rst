.. ----------------------------------------------------------------------------
.. README.rst : table of layout runs of djembe_ptw
.. ----------------------------------------------------------------------------

=======================
Djembe-PTW layout runs
=======================

1. Table of runs
================

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) for setup and at the worst corner for hold,
in picoseconds. Placement rows give the placer's estimate, and the later rows
give the sign-off command's figure on extracted parasitics. Overflow is that
of the last global route. DRC is the count of the kit's deck beyond the
stock markers. Area is the standard-cell area in square micrometres.

=====  ======================  ===========  ======  =====  ======  ========  =====  ======
Run    Record                  Stage        WNS     TNS    Hold    Overflow  DRC    Area
=====  ======================  ===========  ======  =====  ======  ========  =====  ======
r01    ``r01_first_place``     placement    +127    0      n/a     n/a       n/a    7,297
r02    ``r02_first_route``     GDS          see r02 0      see     see r02   see    see
                                                           r02               r02    r02
r03    ``r03_walk_slots_24``   GDS          +51     0      -0.7    8         0      9,084
r04    ``r04_hold_on_extract`` GDS          FILL    FILL   FILL    FILL      FILL   FILL
=====  ======================  ===========  ======  =====  ======  ========  =====  ======

The sign-off figures of the last run are also kept in ``signoff.csv`` when a
whole run is recorded.
