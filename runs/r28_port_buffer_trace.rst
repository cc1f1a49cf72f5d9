.. ----------------------------------------------------------------------------
.. r28_port_buffer_trace.rst : delay cells as port input buffers
.. ----------------------------------------------------------------------------

=========================================
r28 Delay cells as port input buffers
=========================================

1. Question
===========

Run r23 found that the compact derivative's ``axi_arready`` input buffer
``input1`` became the delay cell HB1xp67 in the repair behind the tree and
HB2xp67 after global routing, which costs its worst setup path 28.5 ps, and
did not find which step chose either cell or why.

2. Method
=========

The saved input database of each repair stage of the release 1.5 build
(run r25) was copied and the stage script replayed by the router at four
threads, once as it stands and once in a copy that runs its commands one
by one and reports, after each, the cell on every input port's first stage
and the setup and hold slack through ``input1``. Every replay wrote the
released stage DEF byte for byte: the tree and global-route stages of the
compact derivative and the base, and the global-route stage of the
1000 MHz grade. The route repair on extracted wires was not replayed. The
sign-off costs come from OpenROAD sessions on each released DEF with the
sign-off's extraction, in which each HB cell on a port was swapped for
BUFx2 R and back, one at a time.

3. Cause
========

Both delay cells were chosen by the hold repair, which ends each stage
with a 5 ps margin, and neither fixed a hold miss. The router's hold repair
also pads ends that already meet the margin, partly by resizing port input
buffers into the HB cells that the stage frees (tools/README.rst, section 6).

===================  ===================  =================  ==================  ===================
Stage                Step                 ``input1``         Hold at FF before   Setup at SS
===================  ===================  =================  ==================  ===================
Repair behind tree   hold repair          BUFx3 to HB1xp67   +14.1 ps            +72.2 to +51.9 ps
Global route         setup repair         HB1xp67 to BUFx2   +22.0 ps            +49.5 to +73.2 ps
Global route         hold repair          BUFx2 to HB2xp67   +18.5 ps            +73.2 to +32.4 ps
===================  ===================  =================  ==================  ===================

The slacks are the router's own estimates inside each step. Before the
first hold repair none of the 160 ends behind ``input1`` was under the
margin, and the step resized ten port buffers, all into HB1xp67, two of
them (``axi_arready``, ``evt_ready``) padding. In the global-route step
every end met the margin after five passes, at a worst hold of +7.8 ps, and
the buffer changed in passes 6 to 8. The step added 617 buffers where 4
ends missed. With the router's option that limits the hold repair to
failing ends, either step leaves the buffer as it was. A margin of 0 or
just under did not stop the padding.

The same padding gave the base its BUFx2 on ``axi_arready``, which run r23
took as the reference, and its HB1xp67 on ``axi_rvalid``. Separately, the
setup repair behind the tree sizes every cell for slack and area, and with
the HB cells free it turns about 400 port buffers of every layout into
HB1xp67, the smallest buffer of the kit. Those ports keep over 90 ps of
setup slack on every layout but the grade.

4. Port input buffers of the released layouts
=============================================

The delay cells on the first stages of the input ports are counted below,
with the HB-buffered port of least setup slack at SS in ``func`` and that
slack with BUFx2 R in its place.

=========  ============  =================  =========================  =====================
Layout     HB cells      Worst HB port      Slack, ps, HB / BUFx2 R    Worst setup, ps
=========  ============  =================  =========================  =====================
Base       437 of 485    ``axi_rvalid``     +44.4 / +54.5              +44.4, this port
eco1       435 of 483    ``axi_rvalid``     +50.6 / +60.6              +38.1, internal
eco2       435 of 483    ``axi_rvalid``     +46.1 / +56.2              +46.1, this port
g1000      419 of 485    ``axi_arready``    +29.1 / +38.0              +20.4, ``inv_cmd_valid``
compact    432 of 493    ``axi_arready``    +36.4 / +64.9              +36.4, this port
=========  ============  =================  =========================  =====================

The same choice therefore stands at a port input of every released layout.
It sets the worst setup slack of the base, ``eco2`` and the derivative. With
BUFx2 R on that port the base's worst setup would be +53.3 ps, ``eco2``'s
+55.0 ps and the derivative's +53.2 ps (an internal path), and the swapped
ports' hold at FF would stay at +30 ps or more. Some HB port buffers do hold
work: without them two ``inv_cmd_data`` and ``fe_req_data`` bits of the
derivative would fall to +0.6 ps and +3.6 ps of hold at FF.

5. Defect and cost
==================

This is a flow defect, listed for a later release. The hold repairs pad
ends that meet the margin and put delay cells on long setup paths, and the
stages free the HB cells for their setup repair too. It costs 16.7 ps of
the derivative's worst setup slack and 8.9 ps of the base's and ``eco2``'s.
The fix that the replays point to is to limit each hold repair to failing
ends and to free the HB cells only around it. Its trade-off is not known,
since the padding may cover hold that moves on extracted wires, and it
must be judged by a rebuild and sign-off of all five configurations. No
layout was changed.

6. Not checked
==============

The route repair on extracted wires was not replayed, the grade only after
global routing, and the revisions not at all, since they start from the
base's routed database. Why the router took HB1xp67 in one case and HB2xp67
in the other was not seen, as its repair debug output was empty. The costs
are in-memory swaps of one cell, not legalized, rerouted or extracted
again, in ``func`` at SS for setup and FF for hold only, so they are
estimates.
