===============================
Djembe-PTW Integration Notes
===============================

1. Placement in the SoC
=======================

The SoC carries four copies of ``djembe_ptw``, one per I/O quadrant. Each copy
connects to its quadrant's IOMMU front end on the west edge, to a node of the
coherent fabric on the east edge, and to the event consumer, the register
ring and the clock, reset and scan distribution on the north edge. The south
edge carries no pins. Ports, handshakes and registers are specified in the
Djembe-PTW Interface document, and these notes add what the SoC must provide
around them.

2. Clocks
=========

The clocks to be supplied are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Source and relation
   * - ``clk``
     - 900 MHz, 10 ns in shift
     - the DDR5-7200 memory clock divided by four, shared with the coherent
       fabric
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to ``clk``

Inside the block the ``clk`` tree has an insertion delay of at most 350 ps
and a skew of at most 80 ps at the slow corner. Every port budget counts from
the mean arrival of ``clk`` at the block's registers, not from the pin. The
SoC's clock spine must therefore deliver ``clk`` to the front end and to the
fabric node at that same mean arrival, which is the pin arrival plus the
block's insertion delay. The measured insertion delay is reported with each
revision's timing views. Both clocks must run, in both modes, whenever a
reset is to take effect, because both resets act synchronously. ``ring_clk``
may stop while no ring access is in progress and both resets are high.

The 1000 MHz grade, ``djembe_ptw_g1000``, takes ``clk`` at 1000 MHz
(1.000 ns in mode ``func``, 10 ns in shift) from the DDR5-8000 memory clock
divided by four, again shared with the coherent fabric. ``ring_clk`` stays
at 100 MHz, and the insertion delay and skew limits are the same
(Djembe-PTW Specification, section 16.2).

The compact derivative, ``djembe_ptw_compact``, takes the clocks of the
900 MHz grade with the same insertion delay and skew limits. The
constraints of every configuration add a transition limit of 55 ps on the
clock paths of ``clk`` and ``ring_clk`` at every corner, the clock ports
included (Djembe-PTW Specification, sections 12.5 and 12.6), so the SoC must
deliver both clocks to the pins with a transition of at most 55 ps.

3. Resets
=========

``rst_n`` is also the reset of the AXI interface. The fabric node's port to
this block must be reset by the same ``rst_n``, so that it resets together
with the core and holds no read for the block when the core leaves reset.
Otherwise a walk started after a short core reset reuses an ARID and takes
the beats of a read issued before it as its own.

The two resets may be asserted separately or together, in any order, at any
time. Each must be held low for at least its minimum length, listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Reset
     - Minimum low time
     - Clocks that must run meanwhile
   * - ``rst_n``
     - 20 ns
     - ``clk`` and ``ring_clk``
   * - ``ring_rst_n``
     - 20 ns
     - ``ring_clk`` and ``clk``

The minimum lengths hold for a ``clk`` period from 0.55 ns to 1.6 ns with
``ring_clk`` at 10 ns. The block's ports stop taking transfers within 4.4 ns
of the fall of ``rst_n``, and a request or command accepted before then gets
no answer. After ``rst_n`` rises, the block clears its TLB and walk caches
for 256 ``clk`` cycles, and ``fe_req_ready`` and ``inv_cmd_ready`` rise 259
or 260 cycles after the pin. A core reset clears every register, so software
writes the contexts again after it. The register ring answers status 1 for
this walker until at most 80 ns after the later of the two resets ends. A
ring reset of one walker drops every packet that passes its node, so the
ring master must not count on an answer from any walker behind a node that
is in reset.

4. Port timing
==============

The external budgets of the block's ports are listed below. They apply in
both modes. Inputs are modelled as driven by a ``BUFx4_ASAP7_75t_L`` and
outputs as loaded by 10 fF, which covers the wire to the neighbouring block.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Interface
     - Clock
     - Input and output delay
     - Remaining in the block at 900 MHz
   * - Front-end request and response
     - ``clk``
     - 445 ps
     - 633 ps
   * - Invalidation and event
     - ``clk``
     - 500 ps
     - 578 ps
   * - AXI4 read
     - ``clk``
     - 610 ps
     - 468 ps
   * - Register ring
     - ``ring_clk``
     - 4 ns
     - 5.967 ns
   * - Scan chains 0 to 15, ``scan_en``
     - ``clk``
     - 50% of the period
     - 50% of the period
   * - Scan chain 16
     - ``ring_clk``
     - 50% of the period
     - 50% of the period

The remaining time is the period less the external delay and the 33 ps setup
uncertainty. Every output leaves from a register and every input meets its
first register after at most a few gates, so the neighbours see
register-to-register paths on both sides.

In the 1000 MHz grade each ``clk`` budget keeps its share of the period
(Djembe-PTW Specification, section 16.3). The budgets are 401 ps for the
front end, 450 ps for invalidation and event, and 549 ps for the AXI4 read
port, which leave 566 ps, 517 ps and 418 ps in the block. The register ring
keeps 4 ns and the scan ports 50% of the period.

5. Register ring
================

The four walkers sit on one 8-bit ring with the ring master. The master's
output feeds ``ring_in_*`` of walker 0, each walker's ``ring_out_*`` feeds
``ring_in_*`` of the next, and ``ring_out_*`` of walker 3 returns to the
master. The master addresses walker k by sending a request with hop count k.
Each walker before it decrements the hop count and forwards the packet, and
walker k consumes it. Walker k's response, with hop count 0 and the response
bit set, passes the walkers after it unchanged. The walkers therefore need no
strap or identity pin, and all four are the same layout.

Each node adds two ``ring_clk`` cycles of forwarding latency. A register
access also spends a few cycles of each clock crossing the bridge inside the
walker. The master keeps one access outstanding, and it retries an access
answered with status 1 (not ready), which a walker gives while either half
of its register bridge is in reset. A walker drops without an answer a
request that reaches it while it is still busy with an earlier one, so the
master must time out an access that gets no answer before it sends
another. The 4 ns port budget leaves room for a long wire between
quadrants.

6. Scan
=======

The block has 17 scan chains, which are listed below. Every register is a
scan flop, and every clock gate is held open by ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Chains
     - Clock
     - Content
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - the core domain, stitched by clock-tree leaf and location
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - the ring node and the ring half of the register bridge

Each core chain holds 835 or 836 flops and the ring chain 212. In
revision ``eco2`` the no-fill flops lengthen chains 4, 9 and 12 to 837 flops
and chain 8 to 857 (section 9.7).

Mode ``shift`` runs both clocks at 10 ns with ``scan_en`` high, and mode
``func`` requires ``scan_en`` low. The scan flops have only an inverted
output, so data inverts at each flop of a chain, and the pattern generator
must take each flop's position in its chain from the stitched netlist. No
chain crosses between clocks.

7. Software
===========

7.1 Invalidation in this stepping
---------------------------------

The first stepping does not stop walks that are in flight when an
invalidation is accepted. Such a walk may have read the page tables before
software changed them, and it can fill the TLB and the walk caches with that
old translation after the completion record. A walk that starts after the
change can also take an old entry from a walk cache until the command has
been accepted. Drivers of the base and of ``eco1`` must therefore drain walks
before invalidating, in the order below.

1. Update the page tables and make the writes visible to the fabric.
2. Hold back every new request that could start a walk in the domain until
   the completion record of step 4.
3. Wait until the front end has received the response of every request of
   the domain that it sent before step 2. The busy slot count of STATUS
   (bits 12:8) does not show this, because a request that waits in the
   replay queue holds no slot. Such a request can still replay, miss and
   start a walk after the walk it waited on has ended, for example when
   that walk faulted and the replay waited for a response credit while the
   front end held ``fe_rsp_ready`` low. In ``eco1`` a request may also wait
   on a walk of another page of its 2 MB region (section 10).
4. Issue the invalidation command and wait for its completion record.

The next stepping takes ECO 2, after which an invalidation keeps walks in
flight from filling the TLB after it is accepted, or the walk caches from
the next cycle, and waits for them, and steps 2 and 3 can be left out.

7.2 Contexts and configuration
------------------------------

The rules below apply to the context registers.

* Every context of one DID must carry the same host root and host stage
  enable, because the host walk cache is tagged by DID alone.
* A context must not be rewritten while walks of it are in flight. A walk
  samples its context once, at its start.
* After changing a context, software invalidates the translations that the
  old context produced.
* At most one valid context should match a (DID, PASID) pair. If several do,
  the lowest index wins.

7.3 Events and responses
------------------------

The event consumer must not make ``evt_ready`` wait on front-end progress,
and the front end must not make ``fe_rsp_ready`` wait on ``fe_req_ready``.
A faulting walk holds its slot until its record enters the 4-entry event
queue, and every request, fill and replay holds one of the 6 response
credits until its response is taken, so either dependency could stop the
block.

8. Physical integration
=======================

The block is a 3:2 rectangle, wide east to west. Its die is 258.93 um x
172.80 um around a core of 254.61 um x 168.48 um, sized at RTL freeze for
46% utilization of the frozen netlist as derived in the Djembe-PTW
Specification (section 10.1). Each revision's LEF view gives the same
outline. Signal and clock nets are routed on M2 to M7, and M1 carries only
cell pins and rails. M8 and M9 carry power only, and the block's supply pins
are its M9 straps. For IR analysis the SoC's bump array is taken as one VDD
and one VSS bump every 50 um in each direction, each over a 16 um pad that
feeds the M9 straps of its net under it (Djembe-PTW Specification, section
11). The block's static IR drop is held to 2% of the supply on each rail,
and the SoC's own distribution adds its drop to that.

The 1000 MHz grade keeps the outline, the pin edges, the pin order and the
bump feed points of the 900 MHz grade, and its IR limit of 2% per rail
(Djembe-PTW Specification, section 16). Either grade therefore fits the same
place in the SoC floorplan and the same bump map.

The compact derivative is for an SoC with smaller quadrant slots. Its die is
237.438 um x 158.22 um around a core of 233.118 um x 153.90 um, sized for
55% utilization of the same netlist, with 16% less area than the 900 MHz
grade (Djembe-PTW Specification, section 17). It keeps the pin edges, the
pin order and the pin layers, with the pins at other positions along each
edge, so the SoC's wiring to it keeps its topology but it needs a place of
its own in the SoC floorplan. Its IR figures assume the same bump array
rule over the smaller die, which gives 15 VDD and 12 VSS bumps, and the
same 2% per rail.

9. Hand-off views
=================

Each revision is handed over as one folder of views, written from its routed
database by ``make handoff-base``, ``make handoff-eco1`` or
``make handoff-eco2`` into ``build/handoff/<revision>``. ``make handoff``
builds all three, and a revision whose routed database is missing fails. The
1000 MHz grade has the base revision only, written by
``make GRADE=g1000 handoff`` into ``build/g1000/handoff/base``, and so has
the compact derivative, written by ``make GRADE=compact handoff`` into
``build/compact/handoff/base``. The same target reads every view back and
fails on any error (section 9.8). The views are build output and are not
kept in the repository. The figures of this section come from the hand-off
views of release 1.9 (run r34), and from the sign-off of release 1.8 (run
r33) or the hand-off of release 1.7 (run r32) where they name that run. Release 1.7 rebuilt all five layouts from
the repair behind the tree (run r31), and release 1.8 made them again from
its mended RTL with the same repair (run r33); release 1.9 keeps those
layouts of the base, the grade and the derivative and makes the revisions
again (run r34). Each hold repair of that
flow buffers only the ends under its margin, and each stage that changes
cells or wires after its last hold repair times hold again on its own final
wires and fails where an end stays under the margin. The base of each
release is its layout after the clock repair. A figure that names another
run comes from that run.

9.1 Files
---------

The files of a revision are listed below, with their sizes for the base.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - File
     - Content
     - Size (base)
   * - ``djembe_ptw.gds``
     - Final layout, one top cell ``djembe_ptw``. The SRAM macros appear as
       their LEF pins and obstructions, since the kit has no drawn layout of
       them.
     - 82.5 MB
   * - ``djembe_ptw.lef``
     - Abstract of class BLOCK, 258.93 um x 172.80 um, with the signal pins
       at the die edge, VDD and VSS as M9 straps, and obstructions on every
       layer in use
     - 2.0 MB
   * - ``djembe_ptw.v``
     - Routed netlist without fill, decap and tap cells, 48,403 instances
       (nine of them SRAM macros)
     - 6.7 MB
   * - ``djembe_ptw.pg.v``
     - Routed netlist of every placed cell with its supply connections,
       167,641 instances (119,238 of them fill, decap and tap cells)
     - 16.0 MB
   * - ``djembe_ptw_slow.lib``, ``djembe_ptw_fast.lib``
     - Liberty timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       libraries ``djembe_ptw_slow`` and ``djembe_ptw_fast``, cell
       ``djembe_ptw``
     - 2.1 MB, 2.1 MB
   * - ``djembe_ptw_slow.spef``, ``djembe_ptw_fast.spef``
     - Parasitics of the routed signal nets, extracted with the kit's rules
     - 96.0 MB each
   * - ``djembe_ptw_func_slow.sdc``, ``djembe_ptw_func_fast.sdc``,
       ``djembe_ptw_shift_slow.sdc``, ``djembe_ptw_shift_fast.sdc``
     - Constraints of the functional and scan shift modes at SS and FF,
       each flattened into one file from the mode's constraint files and
       the clock-path transition limit (section 9.4)
     - 0.4 MB each
   * - ``djembe_ptw.pins``
     - Pin order (section 9.2)
     - 56 kB
   * - ``MANIFEST.sha256``
     - SHA-256 checksum of each file above
     - 1 kB

Times and loads in the Liberty views and the constraints are in ps and fF,
the kit's units. The SPEF files give ns, pF and ohms. The kit's extraction
rules hold one model for every corner, as at sign-off, so the slow and the
fast SPEF hold the same parasitics.

The timing views were written one corner at a time, each in its own run, from
the functional constraints without the drivers on the ports, because a
driver on the clock port would be counted into every arc. ``scan_en`` was
left free, so that the views also hold the checks and arcs of the scan ports
for shift at the top. Both views hold the same 1,250 arcs, counted by pin
pair and kind. The 106 pins without an arc are the 31 constant AXI4 outputs
and the 75 request and command inputs that the block never reads.

The folders of each grade and revision are listed below. Each folder holds
every file of the table above: GDS, LEF, Liberty slow and fast, netlist and
power netlist, SPEF slow and fast, constraints of both modes, pin order and
manifest.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 22 30

   * - Grade
     - Revision
     - Folder
     - Views
     - Sign-off configuration
   * - 900 MHz
     - base
     - ``build/handoff/base``
     - the files above
     - ``signoff/djembe_ptw.toml``
   * - 900 MHz
     - ``eco1``
     - ``build/handoff/eco1``
     - the files above
     - ``signoff/djembe_ptw_eco1.toml``
   * - 900 MHz
     - ``eco2``
     - ``build/handoff/eco2``
     - the files above
     - ``signoff/djembe_ptw_eco2.toml``
   * - 1000 MHz
     - base
     - ``build/g1000/handoff/base``
     - the files above, with the same names
     - ``signoff/djembe_ptw_g1000.toml``
   * - 900 MHz, compact
     - base
     - ``build/compact/handoff/base``
     - the files above, with the same names
     - ``signoff/djembe_ptw_compact.toml``

The Liberty and LEF views of the two grades have the same cell name,
``djembe_ptw``, and the same pins, so an SoC uses one grade's set of views
at a time. The LEF abstracts of the two grades have the same outline and
pins. The sizes and figures of the 1000 MHz grade are recorded with its
runs. The compact derivative's views keep the same cell name and pins, as
described in section 9.9.

9.2 Pin order
-------------

The pin order file lists every signal pin of the abstract, one per line,
in the columns below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``
   * - ``order``
     - Position along the edge, from 1, counted from south to north on the
       west and east edges and from west to east on the north and south edges
   * - ``name``
     - Port name, one bit per line
   * - ``layer``
     - Metal layer of the pin
   * - ``x``, ``y``
     - Pin centre in um from the die origin

The pins of the base lie on the edges as listed below. The supply pins are
not edge pins and are given in section 9.5.

.. list-table::
   :header-rows: 1
   :widths: 15 10 15 60

   * - Edge
     - Pins
     - Layers
     - Ports
   * - west
     - 326
     - M4, M6
     - front-end request and response, invalidation command
   * - north
     - 187
     - M5
     - event record, ``clk`` (at the middle of the edge), ``rst_n``,
       ``ring_rst_n``, ``ring_clk``, register ring, scan
   * - east
     - 338
     - M4, M6
     - AXI4 read address and read data
   * - south
     - 0
     -
     -

The pin order file of the compact derivative lists the same pins in the
same order and on the same layers on every edge, at the positions of its
smaller die (Djembe-PTW Specification, section 17.5).

9.3 Clocks and resets
---------------------

The timing views give each clock's tree inside the block as clock tree path
arcs, and every check and output delay against the clock pin. The table
below lists the tree delays at zero input slew (the shorter of the rise and
fall delays of the minimum arc and the longer of the maximum arc) and the
minimum period that the views hold.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Tree delay at SS, min and max
     - Tree delay at FF, min and max
     - Minimum period at SS
     - Minimum period at FF
   * - ``clk``
     - 163 ps, 232 ps
     - 105 ps, 146 ps
     - 1,048 ps
     - 592 ps
   * - ``ring_clk``
     - 71 ps, 82 ps
     - 43 ps, 49 ps
     - 759 ps
     - 382 ps

The sign-off run r33 measured the mean arrival of ``clk`` at the block's
registers as 226.2 ps after the pin at SS and 134.0 ps at FF, 0.4 ps later
at SS and 0.1 ps earlier at FF than on the base of release 1.7 (225.8 ps and
134.1 ps in run r32). The SoC's spine must deliver ``clk`` so that this mean
arrival lines up with the neighbours' registers (section 2).

``rst_n`` and ``ring_rst_n`` enter reset synchronizers only. The
constraints bound each by a maximum delay of one core period that leaves out
clock latency, with no hold check. A Liberty view cannot hold that
exception, so its setup checks on the two resets count the clock latency.
On the base they read 68.3 ps more slack than the netlist under the
block's bound at SS and 42.5 ps more at FF (run r32). The top must set the
same bound on the paths to these pins.

9.4 Port budgets
----------------

The flat constraints give every port delay against the clock arrival at one
register clock pin of the block (``-reference_pin``), which stands for the
mean arrival of that clock at the block's registers. That register is the
one nearest the mean at the corner, and it differs between SS and FF, so
the hand-off holds one constraint file for each mode and corner. Each file
was written with its corner alone loaded, as the sign-off times one corner
a run, and takes the same register as the sign-off. A top that pairs each
mode's file with the Liberty view and SPEF of the same corner times the
ports as the sign-off does. Apart from their reference pins, the two files
of a mode hold the same constraints.

One file for both corners was not chosen, because no register serves both.
On the base of release 1.5, the register nearest the mean over both corners
at once, which that release took, was not the sign-off's at either corner.
Its late arrival at SS was 4.8 ps earlier than that of the sign-off's
register, and port slacks read with those files were up to 5.0 ps looser
than the sign-off's (run r25). The register whose early and late arrivals
came nearest to those of the sign-off's registers at both corners still
missed them by 1.7 ps (run r26), more than half of the read-back's
tolerance (section 9.8). On the base of release 1.7 the clock of release
1.5's register arrived 1.1 ps after that of the sign-off's register at SS
(run r32), inside the read-back's tolerance, so the read-back's
demonstration of this fault uses another register (section 9.8). On the
base of release 1.8 it arrives 11.3 ps after that of the sign-off's
register at SS (run r33).

The register clock pins that the sign-off took are listed below (run r33
for the base, the grade and the derivative, run r34 for the revisions).
Each configuration takes the same pins in ``func`` and ``shift``. The
hand-off's constraints took the sign-off's pin in each of the 20 cases in
run r34.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Configuration
     - Corner
     - ``clk``
     - ``ring_clk``
   * - Base
     - SS
     - ``u_replay_queue.g_entry[2].request_bank_q[99]$_DFF_P_/CLK``
     - ``u_reg_bridge.request_data_held[3]$_DFFE_PP_/CLK``
   * - Base
     - FF
     - ``u_replay_queue.g_entry[1].request_bank_q[19]$_DFF_P_/CLK``
     - ``u_ring_node.request_data[21]$_DFFE_PP_/CLK``
   * - ``eco1``
     - SS
     - ``u_context_table.g_entry[10].guest_root[8]$_SDFF_PP0_/CLK``
     - ``u_reg_bridge.request_data_held[3]$_DFFE_PP_/CLK``
   * - ``eco1``
     - FF
     - ``u_walker.g_state[17].state_bank_q[0]$_SDFF_PP0_/CLK``
     - ``u_ring_node.request_data[21]$_DFFE_PP_/CLK``
   * - ``eco2``
     - SS
     - ``u_replay_queue.g_entry[3].request_bank_q[44]$_DFF_P_/CLK``
     - ``u_reg_bridge.request_data_held[3]$_DFFE_PP_/CLK``
   * - ``eco2``
     - FF
     - ``u_slot_table.g_slot_bank[11].request_bank_q[23]$_DFF_P_/CLK``
     - ``u_ring_node.request_data[21]$_DFFE_PP_/CLK``
   * - ``djembe_ptw_g1000``
     - SS
     - ``u_context_table.g_entry[12].did[9]$_SDFF_PP0_/CLK``
     - ``u_ring_node.stage_data[3]$_DFF_P_/CLK``
   * - ``djembe_ptw_g1000``
     - FF
     - ``u_walker.g_state[20].state_bank_q[79]$_SDFF_PP0_/CLK``
     - ``u_ring_node.answer_data[25]$_DFFE_PP_/CLK``
   * - ``djembe_ptw_compact``
     - SS
     - ``u_slot_table.g_slot_bank[15].request_bank_q[3]$_DFF_P_/CLK``
     - ``u_ring_node.request_data[10]$_DFFE_PP_/CLK``
   * - ``djembe_ptw_compact``
     - FF
     - ``u_context_table.g_entry[12].host_root[22]$_SDFF_PP0_/CLK``
     - ``u_ring_node.answer_data[9]$_DFFE_PP_/CLK``

The worst port slacks of the base in the functional mode at sign-off (run
r33) are listed below. Each is the worst slack over the endpoints whose
worst path starts or ends at a port of the interface.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Front end
     - 63.8 ps
     - 38.0 ps
     - 330.0 ps
     - 9.3 ps
   * - Invalidation
     - 117.1 ps
     - 33.6 ps
     - 339.1 ps
     - 10.0 ps
   * - Event
     - 102.7 ps
     - 43.6 ps
     - 322.8 ps
     - 24.1 ps
   * - AXI4 read
     - 31.2 ps
     - 64.4 ps
     - 242.9 ps
     - 23.3 ps
   * - Register ring
     - 5,463.8 ps
     - 25.4 ps
     - 5,722.6 ps
     - 5.4 ps
   * - Scan
     - 235.7 ps
     - 40.1 ps
     - 368.1 ps
     - 16.1 ps

At the top the block is timed through its Liberty views, with port delays
counted from the clock edge at the block's pins. Timed so in a top of one
instance, the views of the base read each port's slack at most 0.25 ps
looser (the setup check of ``scan_out[2]`` at SS) and up to 17.4 ps tighter
than the netlist under the same constraints (run r34). The largest
difference is the hold check of ``axi_rresp[0]`` at SS, whose pin fans out
to paths of different delay, while a view holds one arc for each pin and
clock edge.

9.5 Power and supply
--------------------

VDD and VSS are the block's M9 straps, 32 for each net, 1.6 um wide and
running the height of the core. Each net's straps lie at an 8 um pitch, and
the two nets alternate 4 um apart. The sign-off run r33 measured the figures
below for the base.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Power on the workload test, typical corner
     - 83.8 mW
   * - of which the nine SRAM macros, at the specification's 6 mW and 3 mW
     - 74.0 mW
   * - of which leakage
     - 1.2 mW
   * - Static IR drop on VDD, bumps as in section 8
     - 1.24% (8.7 mV)
   * - Static IR drop on VSS, bumps as in section 8
     - 1.85% (12.9 mV)

The SoC's own drop adds to the block's, and the two together must stay
within the budget that the SoC assigns to its levels.

9.6 Figures that rest on typical-only views
-------------------------------------------

The SRAM macros ``fakeram_256x128`` and ``fakeram7_64x256`` have typical
Liberty views only. The sign-off and every hand-off step use them at both
corners, with their cell delays derated by 10% where the standard cells take
5%. The figures below are therefore estimates.

* Timing of every path into and out of the macros inside the block, and the
  minimum periods of the timing views (section 9.3), which cover those
  paths. In the base no input reaches a macro pin and no output is reached
  from one, so the port slacks of section 9.4 and the port arcs of the views
  do not rest on them.
* The macros' share of the power in section 9.5, which is the
  specification's figure and not a view's, and the IR drop that follows
  from it.

9.7 Revisions
-------------

Each ECO is a script on the routed base of runs r33 and r34 (the same DEF), after its clock repair,
with macros, clock tree, power grid and pins frozen. Pins, outline, clock
tree and power grid are therefore the same in all three revisions. The
frozen table of each revision's sign-off configuration and the supply
wiring check (``make ecoN-supply``) compare them with the base. The
netlists, GDS, parasitics, timing views and constraint files change with
the cells of the ECO. The differences between the revisions are listed
below. Cell counts are those of the layout step of each revision against
the base in run r34, and the sign-off's count of cells added or moved
agrees with them (92 for ``eco1`` and 148 for ``eco2``, against the
bound of 300). The layout step of each revision buffers only the ends under
its hold margin, and these buffers count against that bound. It may also
size and move the base cells on the paths that the change lengthens, and
the frozen table names each base cell that moves. Its hold check on the
final wires added no buffer to either revision.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - base
     - ``eco1``
     - ``eco2``
   * - Change
     - netlist frozen at 24 walk slots
     - a miss to the same 2 MB region, PASID and domain attaches to a slot
       whose guest walk has passed level 2 and has not finished, while no
       slot walks its own page and one of the replay queue's entries 0 to 7
       is free (merge compare, walker level mark and three new flags,
       Djembe-PTW Specification, section 14.2)
     - an invalidation accepted during walks sets a per-slot no-fill flag
       that holds the SRAM write enables low (Djembe-PTW Specification,
       section 14.3)
   * - Cells added
     - none
     - 76 (the edit's 60 gates and 3 flags, and 7 slew repair buffers and
       6 hold buffers of the timing repair)
     - 138 (the edit's 24 no-fill flops and 103 gates, and 6 slew repair
       buffers, 3 setup repair buffers and 2 hold buffers of the timing
       repair)
   * - Cells removed
     - none
     - 3
     - 16
   * - Base cells moved
     - none
     - 16
     - 10
   * - Cells resized in place
     - none
     - 183
     - 57
   * - Spare gates reused
     - none
     - 6
     - 12
   * - Scan chains
     - 0 to 15 of 835 or 836 flops, 16 of 212
     - chain 9 of 838 flops and chain 12 of 837, each new flop on an
       existing ``clk`` leaf, others as the base
     - chain 4 of 842 flops, chain 5 of 851 and chain 9 of 839, each new
       flop on an existing ``clk`` leaf, others as the base
   * - Pins, outline, clock tree, power grid
     - as frozen
     - as the base
     - as the base
   * - Status
     - rebuilt and signed off in run r34
     - awaits approval of the fault ordering it implies (section 10)
     - belongs to the next stepping

The sign-off figures of the revisions themselves are recorded with their
runs, on the layouts of release 1.9 with the release run r34.
The figures of this section are those of the base only.

9.8 Read-back
-------------

``make handoff-<revision>`` reads its views back once they are written, and
fails on any error, including a check that cannot run. The checks and the
results of the base in run r34 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Condition
     - Base
   * - Abstract and timing views in OpenROAD, in a top of one instance
     - Class BLOCK at the frozen outline, the pin order equal to the
       abstract's pins in layer and centre, both views with the same arcs,
       every pin linked, every output's clock-to-output shorter at FF than
       at SS
     - 851 pins linked, 263 outputs faster at FF
   * - Netlist, constraints and parasitics in OpenSTA at SS and FF, in both
       modes
     - GDS and DEF equal to the sign-off's inputs, every loaded net
       annotated, every sign-off endpoint timed, port paths within 3 ps of
       the sign-off's slack, other paths within 0.05 ps
     - 57,460 endpoints in ``func`` and 57,494 in ``shift``, ports within
       0.001 ps at SS and FF, other paths within 0.001 ps in ``func`` and
       0.009 ps in ``shift``
   * - Timing views against the netlist at the ports, SS and FF
     - No port slack more than 1 ps looser than the netlist's, nor more than
       25 ps tighter, the two resets aside (section 9.3)
     - 0.25 ps looser and 17.4 ps tighter at most
   * - GDS in KLayout
     - One top cell ``djembe_ptw``, bounding box equal to the die at the
       origin
     - 258.930 um x 172.800 um
   * - Checksums
     - Every file equal to its manifest entry after the read-back
     - pass

Every path reads the same views, parasitics and reference registers as the
sign-off and differs only by rounding. The read-back keeps its tolerance of
3 ps on port paths from the releases whose constraints took one register
for both corners. Every other configuration read back with port paths
within 0.001 ps and other paths within 0.008 ps (run r34). The hand-off of
the base took 295 s on up to eight threads (run r34).

``make handoff-fails`` gives each read-back a bad input and passes only if
each check rejects it. The faults are the GDS of a cell library, a fast
view copied from the slow one, front-end budgets at SS 4 ps longer than the
specification's, and the shift constraints at SS with the budgets of
``clk`` tied to the register of latest clock arrival. On the base of
release 1.8 that register is
``u_slot_table.g_slot_bank[3].request_bank_q[47]$_DFF_P_/CLK``, whose clock
arrives 23.1 ps after that of the sign-off's register at SS (run r33).
Release 1.6 tied them to the register that release 1.5 took for both
corners, which reproduced the failure of release 1.5 (run r25), but on the
base of release 1.7 that register lay within the tolerance of the
sign-off's (section 9.4). On the base of run r32, with that base's register
of latest arrival
(``u_slot_table.g_slot_bank[10].outcome_bank_q[34]$_DFF_P_/CLK``), every
check rejected its fault, the front-end budgets with port slacks 4.0 ps
tighter than the sign-off's, and the last with port setup slacks up to
21.1 ps from the sign-off's, tighter at the inputs and looser at the
outputs. On the base of release 1.9 (run r34) every check rejected its
fault again: the copied fast view with 263 outputs no faster at FF, the
front-end budgets with a port slack 4.001 ps from the sign-off's, and the
register of latest arrival with one 25.845 ps from it. ``make signoff``
runs it after the base's hand-off.

9.9 Compact derivative
----------------------

The compact derivative, ``djembe_ptw_compact``, is handed over as one
folder of views of its base revision, with the files and names of
section 9.1. It has no ECO revision. Its views differ from those of the
900 MHz grade as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Compact derivative
   * - GDS
     - one top cell ``djembe_ptw`` of 237.438 um x 158.22 um
   * - LEF
     - abstract of class BLOCK of 237.438 um x 158.22 um, cell
       ``djembe_ptw``, with the 851 signal pins on the edges, in the order
       and on the layers of the 900 MHz grade, and VDD and VSS as M9 straps,
       29 for each net
   * - Liberty, slow and fast
     - cell ``djembe_ptw`` with the same pins, timed on the derivative's
       layout
   * - Netlist and power netlist
     - the 900 MHz grade's synthesized netlist, placed, clocked and
       repaired in the derivative's layout, with a ``BUFx12f`` beside each
       SRAM clock pin
   * - SPEF, slow and fast
     - parasitics of the derivative's routed signal nets
   * - Constraints of ``func`` and ``shift``
     - those of the 900 MHz grade, with the clock-path transition limit of
       55 ps on ``clk`` and ``ring_clk``
       (``set_max_transition -clock_path``)
   * - Pin order
     - the pins of section 9.2 in the same order and on the same layers, at
       the derivative's positions

The cell name stays ``djembe_ptw``, as for the 1000 MHz grade, so an SoC
uses one configuration's views at a time. The derivative has its own
outline, so its abstract does not replace the 900 MHz grade's in the same
place of a floorplan. The figures and file sizes of the derivative are
recorded with its runs.

10. Fault ordering with ECO 1
=============================

With ECO 1 a miss can wait on a walk of its 2 MB region instead of starting
its own walk at once. It waits when, at its merge step three cycles after
acceptance, its GVA[47:21], PASID and DID equal those of a walk in flight
whose guest walk has passed level 2 and which has not yet found its
translation or its fault, no walk of its own page is in flight, and one of
the first 8 of the replay queue's 16 entries is free. A waiting request
takes the lowest free entry, so requests waiting on a region walk never hold
more than 8 entries. A walk whose guest walk ends in a 2 MB or 1 GB leaf
never counts as past level 2. When that walk ends, the waiting request is
looked up again, misses, and starts its own walk. That walk usually finds
the level-1 guest table in the guest walk cache and reads only the level-1
guest entry and the final host translation, 1 to 5 reads instead of up to
24. Every request still receives the translation and the status it would
receive without ECO 1. What changes is the order in which responses and
fault records are delivered, and the latency of the waiting request. These
orders are what the customer is asked to approve before ``eco1`` is taken.

The outcomes at the ports are listed below for two requests A and B of one
2 MB region, one PASID and one DID, to different pages, with B accepted while
the walk of A is in flight.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Without ECO 1
     - With ECO 1
   * - B accepted after the walk of A has passed guest level 2 and before
       it has found its translation or its fault
     - Two walks side by side. The responses of A and B leave in either
       order.
     - B's walk starts after A's walk has ended. B's response is delivered
       after A's response.
   * - As above, and B's own walk faults
     - B's fault record and fault response may be delivered before A's
       response.
     - B's fault response is delivered after A's response, and B's fault
       record after A's fault record if A's walk faulted too. B's fault
       record follows A's response while ``fe_rsp_ready`` is high. While
       it is low, A's response can wait in the block as B's walk runs, and
       B's fault record can then leave first.
   * - As above, and A's walk faults
     - B's walk does not depend on A's.
     - B is looked up again after A's fault response, walks on its own and
       receives its own translation or its own fault.
   * - B accepted after the walk of A has faulted, A's fault record held
       in the event queue while ``evt_ready`` is low
     - B walks on its own and is answered while ``evt_ready`` stays low,
       unless its own walk faults.
     - Unchanged. A walk that has found its translation or its fault takes
       no waiting request of another page, so only the requests that began
       to wait on A before it faulted wait for ``evt_ready``.
   * - B accepted before the walk of A has passed guest level 2, B of
       another PASID or DID, a context with the guest stage disabled, a
       guest walk of A that ends in a 2 MB or 1 GB leaf, or entries 0 to 7
       of the replay queue all held at B's merge step
     - Two walks side by side.
     - Unchanged, two walks side by side.
   * - B of the same page as A
     - B waits on A's walk.
     - Unchanged, B waits on A's walk.

B waits on one region walk at most. When several walks of the region have
passed level 2, B waits on the walk of its own page if there is one,
otherwise on the one in the lowest slot, and when it is looked up again it
does not wait on a region walk a second time. Each faulting walk still gives
one fault record, carrying the GVA of the request that started it, so the
number and the contents of the records do not change. The order of responses
and records of requests that do not wait on each other stays free, as the
Djembe-PTW Interface states.
