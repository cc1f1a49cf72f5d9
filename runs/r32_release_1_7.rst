.. ----------------------------------------------------------------------------
.. r32_release_1_7.rst : release 1.7, whole sign-off from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
r32 Release 1.7, whole sign-off from a clean checkout
=====================================================

1. What was run
===============

Release 1.7 is commit 8a38253. A fresh clone of that commit, with ``build``
linked to an empty folder, ran the whole sign-off with a home folder of its
own and an environment holding nothing but the search path::

    git clone /work/main rel10 && cd rel10 && ln -s <empty folder> build
    env -i PATH="$PATH" HOME=<empty folder> make signoff

It built all five layouts with hold repair of failing ends only, made both
revisions on the repaired base, proved and recorded them, ran the release
sign-off and every own check on all five, and built and read back the
hand-off views of all five, with the read-back's failure demonstrations on
the base's views. It ended with status 0 after 2 h 41 min 0 s of wall
clock, with 12.3 GB of peak resident memory in one process, at the default
8 threads. A first start of the same run from commit c0c53fe was stopped
after 18 minutes, before any sign-off verdict, when a probe on the working
build showed that the hand-off's fourth failure demonstration would no
longer fail on the new base (section 3).

2. Results
==========

Each configuration gave SIGNOFF PASS with ``--release``::

    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base's release run met its record of run r31 (17 of 17 figures), and
the record runs wrote the figures of the revisions, the grade and the
derivative. All seven own checks passed on each of the five layouts (35 of
35). Every stage DEF from the floorplan to the scan order kept its release
1.6 checksum on the base, the grade and the derivative (30 of 30, run r30),
and the synthesized netlist is ``0e200054`` again. The released DEFs (MD5,
first eight digits) are those of the working build of run r31.

==============  ==================  ================  ================
Layout          Before the repair   Released          Release 1.6
==============  ==================  ================  ================
base            f19029fd            e2edf89a          56f72c1c
``eco1``        n/a                 c8117b47          01d89957
``eco2``        n/a                 43b3368e          e233ecfb
g1000           4b713180            6a8564c7          1292c083
compact         n/a                 69b8c9a5          6fdf27bd
==============  ==================  ================  ================

The main sign-off figures are listed below beside release 1.6's (run r29).
Setup is at SS and hold at FF, in ps, and the clock figures are at SS.

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      Base            eco1            eco2            g1000           compact
==========================  ==============  ==============  ==============  ==============  ==============
Worst setup                 +53.42 (44.41)  +41.30 (38.08)  +53.35 (46.09)  +19.03 (20.36)  +56.35 (36.45)
Worst hold                  +2.95 (4.90)    +2.91 (4.90)    +2.76 (4.89)    +4.24 (5.95)    +4.70 (10.88)
Placed cells                48,188          48,250          48,296          48,270          48,182
Cell area, um2              8,643.8         8,652.1         8,660.7         8,748.6         8,731.7
Power on the workload, mW   83.90 (83.88)   83.92 (83.90)   83.95 (83.93)   93.22 (93.20)   84.13 (84.10)
Clock skew, sign-off        44.0            44.0            44.0            59.5 (61.3)     33.7
Port skew                   26.9            26.9            27.0            19.5            18.3
IR drop VDD / VSS, %        1.30 / 1.85     1.29 / 1.85     1.30 / 1.85     1.21 / 1.66     1.26 / 1.86
Changed cells, at most 300  n/a             64              129             n/a             n/a
==========================  ==============  ==============  ==============  ==============  ==============

The own checks gave the following, in ps at SS.

==============  ==========  ========  ======================  =====
Layout          Insertion   Skew      Worst clock-path slew   SLVT
==============  ==========  ========  ======================  =====
base            264.9       57.4      52.0                    3.7%
``eco1``        264.9       57.4      51.9                    4.0%
``eco2``        265.0       57.4      52.0                    3.8%
g1000           282.7       64.2      50.5                    2.0%
compact         264.0       36.7      48.3                    3.0%
==============  ==========  ========  ======================  =====

The derivative's worst clock pin is 48.3 ps, so it takes none of the clock
repair's passes and is released from its final database as before.

3. Hand-off
===========

The hand-off of all five was built with one constraint file for each mode
and corner, and every read-back check passed. Port paths read within
0.001 ps of the sign-off and other paths within 0.009 ps in every
configuration, mode and corner. The hand-off took 223 s for the base, 213 s
and 206 s for the revisions, 222 s for the grade and 185 s for the
derivative.

The failure demonstrations rejected every fault. Release 1.6's fourth
fault, release 1.5's register for both corners, lies 1.1 ps from the
sign-off's reference at SS on the new base, inside the read-back's 3 ps
tolerance, so it is no longer a bad input there. The fault now ties the
shift budgets of ``clk`` at SS to the register of latest arrival
(``u_slot_table.g_slot_bank[10].outcome_bank_q[34]``), which the read-back
rejects::

    port endpoints 2556, largest difference -4.001 ps (at most 3.000) at max u_lookup.queue_q[23]$_DFFE_PP_/D FAIL
    port endpoints 2595, largest difference -21.133 ps (at most 3.000) at max u_inval.command_q[48]$_DFFE_PP_/D FAIL
    FAIL port slack differs from sign-off by -21.133 ps
    handoff_read_timing rejects the bad input, as it must

4. Not run or not checked
=========================

The DRC deck ran on 94 of the 468 windows of each 900 MHz die and 77 of 384
of the derivative's, as before. The padded hold form was not rebuilt on
the base or the grade. The figures of the recovery table that the sign-off
does not report (hold buffers by class, delay cells on port input stages
and ends within 5 ps of a miss) come from the working build of run r31,
whose DEFs are the released ones.
After this run, ``.ci/run`` on a clean clone of commit 40535e6 (the release
commit and its first documents), with an empty environment and home folder,
took 887.7 s and ended ``ci: 13 passed, 0 failed``. The end of the release
run and a few timing runs went beside it. A second run on a clean clone of
commit ad67fff, with nothing else running, took 845.0 s with the same
result.
