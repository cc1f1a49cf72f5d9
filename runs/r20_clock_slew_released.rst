.. ----------------------------------------------------------------------------
.. r20_clock_slew_released.rst : released layouts against the clock-path limit
.. ----------------------------------------------------------------------------

========================================================
r20 Released layouts against the clock-path limit
========================================================

1. Cause and what was measured
==============================

Until this run the mode constraints set no clock-path transition limit, and
the project's clock-slew check reported "not applicable" on every layout of
release 1.3 (run r19). The specification now states one limit of 55 ps for
every pin of the clock network at every corner and in both modes (Djembe-PTW
Specification, section 12.5). It is the tree builder's 45 ps target at SS
plus a 10 ps allowance for routed leaf wire, and it stands in
``constraints/clock_transition.sdc``, which only the compact derivative's
mode files read.

The check was changed for this run in three ways. It takes the limit from
what each corner and mode actually reads (its mode file and any file of the
extra-constraint setting), not from a search of the constraints folder, so
the limit file does not make it apply to the released layouts. It follows
every pin of the clock network and counts them by kind (port, buffer, gate,
logic, register, macro, other), with the worst pin of each kind. A
measure-only setting (``CHECK_SLEW_MEASURE_ONLY=1``) reports pins over the
limit without failing on them, and still fails where a scene cannot be
measured.

The final DEFs of the four released layouts from run r19's build folder
(MD5 ``049bbb19`` base, ``88be8df0`` eco1, ``884765a2`` eco2, ``9c372fb7``
grade, the checksums of runs r15 and r18) were measured one after another
at 4 threads, each at the slow, fast and typical corners in the ``func`` and
``shift`` modes of its own configuration, with the limit given through the
extra-constraint setting::

    CHECK_DEF=<layout>/6_final.def CHECK_MODE_SUFFIX=<"" or _g1000> \
    CHECK_EXTRA_SDC=constraints/clock_transition.sdc CHECK_SLEW_MEASURE_ONLY=1 \
    CHECK_SPEF=<run folder>/clock_slew.spef openroad -no_init -exit checks/clock_slew.tcl

Each layout took 6.3 to 7.2 minutes, six sessions with one extraction. No
mode file, layout or hand-off view was changed.

2. Results
==========

Every released layout is over the limit at every corner. The worst pin of
each scene is on ``clk`` and is listed below, while ``ring_clk`` stays within
the limit everywhere (31.5 ps at most, at SS). The two modes gave the same figures in every scene, because
they differ only in clock periods and ``scan_en``. The count is of pins over
55 ps on both clocks.

========  =======  =====  ========  ======  ========================  ====
Layout    Corner   Mode   Worst     Kind    Pin                       Over
========  =======  =====  ========  ======  ========================  ====
base      slow     func   124.3 ps  buffer  ``clkbuf_leaf_75_clk/A``  122
base      slow     shift  124.3 ps  buffer  ``clkbuf_leaf_75_clk/A``  122
base      fast     func    80.5 ps  buffer  ``clkbuf_leaf_75_clk/A``   44
base      fast     shift   80.5 ps  buffer  ``clkbuf_leaf_75_clk/A``   44
base      typical  func    94.3 ps  buffer  ``clkbuf_leaf_75_clk/A``   84
base      typical  shift   94.3 ps  buffer  ``clkbuf_leaf_75_clk/A``   84
eco1      slow     func   124.3 ps  buffer  ``clkbuf_leaf_75_clk/A``  122
eco1      slow     shift  124.3 ps  buffer  ``clkbuf_leaf_75_clk/A``  122
eco1      fast     func    80.5 ps  buffer  ``clkbuf_leaf_75_clk/A``   44
eco1      fast     shift   80.5 ps  buffer  ``clkbuf_leaf_75_clk/A``   44
eco1      typical  func    94.3 ps  buffer  ``clkbuf_leaf_75_clk/A``   84
eco1      typical  shift   94.3 ps  buffer  ``clkbuf_leaf_75_clk/A``   84
eco2      slow     func   125.2 ps  buffer  ``clkbuf_leaf_75_clk/A``  122
eco2      slow     shift  125.2 ps  buffer  ``clkbuf_leaf_75_clk/A``  122
eco2      fast     func    81.0 ps  buffer  ``clkbuf_leaf_75_clk/A``   44
eco2      fast     shift   81.0 ps  buffer  ``clkbuf_leaf_75_clk/A``   44
eco2      typical  func    95.0 ps  buffer  ``clkbuf_leaf_75_clk/A``   84
eco2      typical  shift   95.0 ps  buffer  ``clkbuf_leaf_75_clk/A``   84
g1000     slow     func   122.2 ps  buffer  ``clkbuf_leaf_94_clk/A``  288
g1000     slow     shift  122.2 ps  buffer  ``clkbuf_leaf_94_clk/A``  288
g1000     fast     func    80.8 ps  buffer  ``clkbuf_leaf_94_clk/A``    9
g1000     fast     shift   80.8 ps  buffer  ``clkbuf_leaf_94_clk/A``    9
g1000     typical  func    93.7 ps  buffer  ``clkbuf_leaf_94_clk/A``   37
g1000     typical  shift   93.7 ps  buffer  ``clkbuf_leaf_94_clk/A``   37
========  =======  =====  ========  ======  ========================  ====

Over the six scenes the check counted 500 pins over the limit on the base,
``eco1`` and ``eco2`` each, and 668 on the grade. The worst pin of each kind
is listed below for the ``func`` mode, with the count over the limit in
parentheses. All nine macro clock pins and every register clock pin were
measured in every scene.

======  =======  ================================  ============  ===============  =============
Layout  Corner   Worst macro                       Macro pins    Clock gate pins  Register pins
======  =======  ================================  ============  ===============  =============
base    slow     ``u_guest_cache.u_way1.u_macro``  101.3 ps (8)     78.7 ps (22)    43.1 ps (0)
base    fast     ``u_guest_cache.u_way1.u_macro``   71.4 ps (3)      50.7 ps (0)    27.3 ps (0)
base    typical  ``u_guest_cache.u_way1.u_macro``   80.6 ps (4)      56.2 ps (6)    30.1 ps (0)
eco1    slow     ``u_guest_cache.u_way1.u_macro``  101.3 ps (8)     78.7 ps (22)    43.1 ps (0)
eco1    fast     ``u_guest_cache.u_way1.u_macro``   71.4 ps (3)      50.7 ps (0)    27.3 ps (0)
eco1    typical  ``u_guest_cache.u_way1.u_macro``   80.7 ps (4)      56.2 ps (6)    30.1 ps (0)
eco2    slow     ``u_guest_cache.u_way1.u_macro``  102.0 ps (8)     78.7 ps (22)    43.2 ps (0)
eco2    fast     ``u_guest_cache.u_way1.u_macro``   71.7 ps (3)      50.7 ps (0)    27.3 ps (0)
eco2    typical  ``u_guest_cache.u_way1.u_macro``   81.1 ps (4)      56.2 ps (6)    30.1 ps (0)
g1000   slow     ``u_guest_cache.u_way0.u_macro``   97.5 ps (6)      63.8 ps (3)    40.7 ps (0)
g1000   fast     ``u_guest_cache.u_way0.u_macro``   68.4 ps (2)      35.2 ps (0)    31.6 ps (0)
g1000   typical  ``u_guest_cache.u_way0.u_macro``   77.4 ps (2)      43.1 ps (0)    33.1 ps (0)
======  =======  ================================  ============  ===============  =============

The worst pins lie where a macro joined the tree after it was built. On the
base, ``u_guest_cache.u_way1``'s clock pin hangs on ``clknet_4_10__f_clk``,
the net one level above its leaf, which a ``BUFx8`` drives to 16 ``BUFx6f``
leaf buffers. With the macro's 25 fF that net carries 57.6 to 62.3 fF
(18.8 fF of it wire), and the driver's output reaches 111.8 ps at SS, so
all 16 leaf-buffer inputs and the macro pin are over. The clock gates that
are over sit on builder leaves of their own, such as ``clknet_leaf_58_clk``,
a ``BUFx6f`` driving six ``ICGx8DC`` clock pins of about 5.6 fF each
(78.5 ps at SS). Whether the builder chose those gates or a later repair
step sized them up was not traced. Either way the builder's 45 ps target
does not hold on every leaf of the final layout, so the derivative's tree is
judged by the check and not by the builder's setting.

The leaf nets of the base (``clknet_leaf_*``) are routed 15% on M2, 39% on
M3, 35% on M4 and 11% above, by length in the DEF, so the allowance's
assumption of M2 throughout is the worst case.

3. Check excerpts
=================

Base, slow corner, ``func`` mode::

    scene slow func clk limit 55.0 pins 16292 (1 port, 2596 buffer, 316 gate, 0 logic, 13370 register, 9 macro, 0 other) unmeasured 0 worst 124.3 over 122
      worst port        40.1 ps  over     0  clk
      worst buffer     124.3 ps  over    92  clkbuf_leaf_75_clk/A
      worst gate        78.7 ps  over    22  u_context_table.g_entry[7].g_word[0].u_gate.u_gate/CLK
      worst register    43.1 ps  over     0  u_host_cache.fill_tag_q[3]$_DFFE_PP_/CLK
      worst macro      101.3 ps  over     8  u_guest_cache.u_way1.u_macro/clk
    scene slow func ring_clk limit 55.0 pins 237 (1 port, 24 buffer, 0 gate, 0 logic, 212 register, 0 macro, 0 other) unmeasured 0 worst 31.5 over 0

Base, fast corner, the head of the worst list::

      80.5 ps  buffer   clkbuf_leaf_75_clk/A
      71.4 ps  macro    u_guest_cache.u_way1.u_macro/clk
      69.9 ps  buffer   clkbuf_leaf_96_clk/A

Last lines of the four measure-only runs::

    base   clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 55.0 ps (slow func clk), over the limit, measured, not gated
    eco1   clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 55.0 ps (slow func clk), over the limit, measured, not gated
    eco2   clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 125.2 ps against 55.0 ps (slow func clk), over the limit, measured, not gated
    g1000  clock_slew_over 668 pins over the limit in 3 corners and 2 modes, worst 122.2 ps against 55.0 ps (slow func clk), over the limit, measured, not gated

4. The check on bad inputs
==========================

The check was run on the base layout with the inputs below, each at every
corner and mode. A run counts as failed on exit status 1.

=============================================  ============  ====  ==========
Input                                          Measure-only  Exit  Pins over
=============================================  ============  ====  ==========
Limit of 5 ps (``clock_slew_tight.sdc``)       no            1     99,174
Limit of 55 ps, extra-constraint setting       no            1     500
Derivative's mode files, no extra file         no            1     500
Missing DEF                                    no            1     not read
Missing DEF                                    yes           1     not read
No limit in the modes and no extra file        no            0     not read
=============================================  ============  ====  ==========

The 5 ps limit puts every one of the 16,529 pins over in each scene. The
derivative's mode files read the limit file after the base modes, so on the
base layout they give the figures of the extra-constraint setting. The last
lines::

    clock_slew_over 99174 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 5.0 ps (slow func clk) FAIL
    clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 55.0 ps (slow func clk) FAIL
    clock_slew_over 500 pins over the limit in 3 corners and 2 modes, worst 124.3 ps against 55.0 ps (slow func clk) FAIL
    clock_slew_over 0 pins over the limit in 3 corners and 2 modes, 6 not measured FAIL
    clock_slew_over 0 pins over the limit in 3 corners and 2 modes, 6 not measured FAIL
    clock_slew not applicable: neither the modes (constraints/func.sdc, constraints/shift.sdc) nor an extra constraint file set a clock-path transition limit, so no slew was measured

With a DEF missing, each scene reports the session's end::

    scene slow func: not measured, the session ended with
    Error: clock_slew.tcl, 108 ORD-0003
    child process exited abnormally

The clock tree check, which shares the tracing of the clock network, gave
the same report on the base layout as in run r19 (285.9 ps insertion,
70.0 ps skew, 13,379 sinks with 9 macro clock pins).

5. Not measured
===============

The compact derivative has no final layout yet, so the limit is not yet
measured where it gates. The check was run directly, not through make, and
make signoff was not run. The slews come from the check's own extraction
with the kit's rules and were not compared with the sign-off command's slew
report, which limits register clock pins only. The macro views are typical
only, so the macro clock pin load and the macros' own timing are the same
at every corner. The driver figures of the specification are interpolated
from the Liberty tables and were not simulated.
