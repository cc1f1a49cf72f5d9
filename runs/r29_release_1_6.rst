.. ----------------------------------------------------------------------------
.. r29_release_1_6.rst : release 1.6, whole sign-off from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
r29 Release 1.6, whole sign-off from a clean checkout
=====================================================

1. What was run
===============

Release 1.6 is commit 7e09800. A fresh clone of that commit, with ``build``
linked to an empty folder, ran the whole sign-off with a home folder of its
own and an environment holding nothing but the search path::

    git clone /work/main rel9 && cd rel9 && ln -s <empty folder> build
    env -i PATH="$PATH" HOME=<empty folder> make signoff

It built all five layouts, made both revisions on the repaired base, proved
and recorded them, ran the release sign-off and every own check on all
five, and built and read back the hand-off views of all five, with the
read-back's failure demonstrations on the base's views. It ended with
status 0 after 2 h 34 min 40 s of wall clock, with 12.3 GB of peak resident
memory in one process, at the default 8 threads. For the first 22 minutes a
run of ``.ci/run`` on another clone went beside it.

2. Results
==========

Each configuration gave SIGNOFF PASS with ``--release``::

    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All seven own checks passed on each of the five layouts (35 of 35), with the
same figures as in run r25. Every DEF kept its release 1.5 checksum (MD5,
first eight digits).

==============  ==================  ================
Layout          Before the repair   Released
==============  ==================  ================
base            049bbb19            56f72c1c
``eco1``        n/a                 01d89957
``eco2``        n/a                 e233ecfb
g1000           9c372fb7            1292c083
compact         n/a                 6fdf27bd
==============  ==================  ================

The synthesized netlist is ``0e200054`` again. Every figure of the five
sign-off reports equals that of run r25 but the simulation time, so the
README's table stands. The record runs wrote the same figures of the
revisions, the grade and the derivative that ``runs/signoff.csv`` holds,
and the base's release run met its record of run r26 (17 of 17).

``eco1``'s sign-off bench ran ``region_event_fault`` and the held cases of
``region_fault_order`` with their new check in its fourth run::

    region event fault: evt_ready rose at edge 142225, walk's record at 142229 and response at 142235, last of 8 waiters answered at 142605, 380 cycles after the rise
    region fault held: case 0, fresh walk of the region accepted at edge 128534, first read 19 edges later (line 0100bb8280), so the attached request's level 1 read may come from edge 128476

3. Hand-off
===========

The hand-off of all five was built with one constraint file for each mode
and corner, and every read-back check passed. The largest port-slack
difference from the sign-off, in ps, is listed below for each
configuration, against run r25.

=========  ================  ================  ================  ================
Layout     func SS r25/r29   func FF r25/r29   shift SS r25/r29  shift FF r25/r29
=========  ================  ================  ================  ================
Base       5.022 / 0.001     -0.656 / -0.001   5.022 / 0.001     0.657 / 0.001
eco1       -1.339 / 0.001    1.232 / 0.001     -1.340 / 0.001    1.233 / 0.001
eco2       -0.199 / 0.001    0.470 / 0.001     -0.200 / 0.001    0.470 / 0.001
g1000      0.441 / -0.001    -0.191 / 0.001    0.441 / 0.001     -0.191 / 0.001
compact    1.235 / 0.001     1.011 / 0.001     1.235 / 0.001     -1.012 / 0.001
=========  ================  ================  ================  ================

The failure demonstrations rejected every fault, among them release 1.5's
register on the shift file at SS::

    port endpoints 2531, largest difference 5.022 ps (at most 3.000) at min u_axi_read.queue_line_q[80]$_DFFE_PP_/D FAIL
    FAIL port slack differs from sign-off by 5.022 ps
    handoff_read_timing rejects the bad input, as it must

The hand-off took 172 s for the base, 176 s and 172 s for the revisions,
201 s for the grade and 194 s for the derivative.

4. Not run or not checked
=========================

The DRC deck ran on 94 of the 468 windows of each 900 MHz die and 77 of 384
of the derivative's, as before. After this run, ``.ci/run`` on a clean
clone of the release commit, with an empty environment and home folder and
nothing else running, took 803.3 s and ended ``ci: 13 passed, 0 failed``.
The run beside the first part of the release took 1,309.5 s with the same
result.
