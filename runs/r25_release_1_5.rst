.. ----------------------------------------------------------------------------
.. r25_release_1_5.rst : release 1.5, whole sign-off from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
r25 Release 1.5, whole sign-off from a clean checkout
=====================================================

1. What was run
===============

Release 1.5 is commit 729f18e. A fresh clone of that commit, with ``build``
linked to an empty folder, ran the whole sign-off with a home folder of its
own and an environment holding nothing but the search path::

    git clone /work/main rel8 && cd rel8 && ln -s <empty folder> build
    env -i PATH="$PATH" HOME=<empty folder> make signoff

It synthesized the base, laid out the base, the 1000 MHz grade and the
compact derivative, ran the clock repair of the base and the grade, made
``eco1`` and ``eco2`` on the repaired base, proved both revisions against
their patched RTL, compared their supply wiring and frozen tables, recorded
the figures of the revisions, the grade and the derivative, ran the release
sign-off and every own check on all five, and built and read back the
hand-off views of all five. It took 2 h 46 min 44 s of wall clock with
12.7 GB of peak resident memory in one process, at the default 8 threads.
A first attempt from commit 4020792 was stopped after the base's sign-off
failed its electrical check on two hold buffers of the repair (run r24,
section 2), which commit 729f18e mends.

2. Results
==========

Each configuration gave SIGNOFF PASS with ``--release``::

    SIGNOFF PASS djembe_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS djembe_ptw_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All seven own checks passed on each of the five layouts (35 of 35), with
the clock-slew check gated on all of them::

    base     clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 51.4 ps against 55.0 ps (slow func clk) pass
    eco1     clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 51.4 ps against 55.0 ps (slow func clk) pass
    eco2     clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 52.5 ps against 55.0 ps (slow func clk) pass
    g1000    clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 51.2 ps against 55.0 ps (slow func clk) pass
    compact  clock_slew_over 0 pins over the limit in 3 corners and 2 modes, worst 53.8 ps against 55.0 ps (slow func clk) pass

Both revisions were proved EQUIVALENT to their patched RTL, kept the base's
supply wiring, wrote the committed frozen tables, whose exceptions all name
a removed or an added cell, and changed 63 (``eco1``) and 127 (``eco2``)
cells against the repaired base, none of them moved.

The DEF checksums (MD5, first eight digits) are listed below. The
synthesized netlist (0e200054), the DEFs before the repair and the
derivative's final DEF are those of release 1.4.

==============  ==================  ================
Layout          Before the repair   Released
==============  ==================  ================
base            049bbb19            56f72c1c
``eco1``        n/a                 01d89957
``eco2``        n/a                 e233ecfb
g1000           9c372fb7            1292c083
compact         n/a                 6fdf27bd
==============  ==================  ================

The repaired base and grade also equal, byte for byte, those of the
development build in which run r24 was made.

3. Hand-off
===========

The hand-off views of all five were built and read back, and 38 of the 40
read-back checks passed. The two that failed are the base's timing
read-back at SS in both modes, so ``make signoff`` ended with status 2::

    worst port slack max: sign-off 44.408 ps, read-back 49.221 ps
    port endpoints 2497, largest difference 5.022 ps (at most 3.000) at min u_axi_read.queue_line_q[80]$_DFFE_PP_/D FAIL
    handoff_read_timing func slow: FAIL (1)

The flat constraints tie every port budget of ``clk`` to one register clock
pin, the one whose arrival lies nearest the mean arrival at both corners.
The sign-off picks the register nearest the mean at each corner by itself.
On the repaired base the two pins agree at SS in their mean arrival
(223.3 ps against 223.2 ps), but the hand-off's pin
(``u_slot_table.g_slot_bank[14].request_bank_q[74]``) has a late arrival of
240.9 ps and the sign-off's (``u_context_table.g_entry[9].guest_root[19]``)
one of 245.7 ps, because the derates spread the second's early and late
arrivals wider (44.9 ps against 35.1 ps). Port paths timed with the
hand-off file therefore read up to 5.0 ps looser at SS than at sign-off,
against the read-back's 3 ps tolerance. The other timing read-backs, the
base's at FF and those of the other four at both corners, stay within
1.4 ps. The hand-off constraints of the base are
thus up to 5 ps optimistic on its port budgets at SS, and the base's
hand-off is listed as open. The fix is for the hand-off to choose the pin
by its early and late arrivals against the sign-off's pin at each corner,
and it was not made in this release.

4. Record and figures
=====================

The record runs wrote the figures of ``eco1``, ``eco2``, the grade and the
derivative, which ``runs/signoff.csv`` now holds. The base's record is the
one written on the repaired base before the macro-input hold step
(commit c627523), and the release run's base figures lie within its 2%
(record 17 of 17 passed). The figures of the five configurations are in
the README's table and in run r24, section 5.

5. Not run or not checked
=========================

The base's hand-off read-back failed as above. The DRC deck ran on 94 of
the 468 windows of each 900 MHz die and 77 of 384 of the derivative's, as
before. After this run, ``.ci/run`` on a clean clone of the release commit, with
an empty environment and home folder and nothing else running, took
801.6 s and ended ``ci: 13 passed, 0 failed``.
