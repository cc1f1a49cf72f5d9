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
reset is to take effect, because both resets act synchronously.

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
this walker until at most 80 ns after the later of the two resets ends. A ring reset
of one walker drops every packet that passes its node, so the ring master
must not count on an answer from any walker behind a node that is in reset.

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
     - the core domain, stitched by location
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - the ring node and the ring half of the register bridge

Each core chain holds 709 or 710 flops and the ring chain 212.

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
old translation after the completion record. Drivers must therefore drain
walks before invalidating, in the order below.

1. Update the page tables and make the writes visible to the fabric.
2. Hold back new requests that could start walks in the domain, or accept
   that they start after step 1 and read the new tables.
3. Wait until the STATUS register's busy slot count (bits 12:8) has read 0
   once after step 1, which shows that every walk in flight at step 1 has
   ended.
4. Issue the invalidation command and wait for its completion record.

The next stepping takes ECO 2, after which an invalidation makes walks in
flight fill nothing and waits for them, and step 3 can be left out.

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

The block is a 3:2 rectangle, wide east to west. Its planning size is
260.3 um x 173.6 um of core and 264.7 um x 177.9 um of die, derived from 46%
utilization in the Djembe-PTW Specification. The frozen size is derived in
the same way from the synthesized netlist at RTL freeze, and each
revision's LEF view gives it. Signals
are routed on M1 to M7. M8 and M9 carry power only, and the block's supply pins are its M9
straps. For IR analysis the SoC's bump array is taken as one VDD and one VSS
bump every 50 um in each direction, each over a 16 um pad, feeding the M9
strap segments under each pad. The block's static IR drop is held to 2% of
the supply on each rail, and the SoC's own distribution adds its drop to
that.

9. Hand-off views
=================

Each revision (base, ``eco1`` and ``eco2``) is handed over as GDS, LEF,
Liberty timing views for the slow and fast corners, the routed netlist, SPEF,
the SDC of each mode, and the pin order. ``eco1`` awaits approval of the
fault ordering it implies (a request merged by 2 MB region reports its own
fault only after the first walk ends). ``eco2`` belongs to the next stepping.

10. Fault ordering with ECO 1
=============================

With ECO 1 a miss can wait on a walk of its 2 MB region instead of starting
its own walk at once. It waits when, at its merge step three cycles after
acceptance, its GVA[47:21], PASID and DID equal those of a walk in flight
whose guest walk has passed level 2, and no walk of its own page is in
flight. When that walk ends, the waiting request is looked up
again, misses, and starts its own walk. That walk usually finds the level-1
guest table in the guest walk cache and reads only the level-1 guest entry
and the final host translation, 1 to 5 reads instead of up to 24. Every
request still receives the translation and the status it would receive
without ECO 1. What changes is the order in which responses and fault
records are delivered, and the latency of the waiting request. These orders
are what the customer is asked to approve before ``eco1`` is taken.

The outcomes at the ports are listed below for two requests A and B of one
2 MB region, one PASID and one DID, to different pages, with B accepted while
the walk of A is in flight.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Without ECO 1
     - With ECO 1
   * - B accepted after the walk of A has passed guest level 2
     - Two walks side by side. The responses of A and B leave in either
       order.
     - B's walk starts after A's walk has ended. B's response is delivered
       after A's response.
   * - As above, and B's own walk faults
     - B's fault record and fault response may be delivered before A's
       response.
     - B's fault record and fault response are delivered after A's response,
       and after A's fault record if A's walk faulted too.
   * - As above, and A's walk faults
     - B's walk does not depend on A's.
     - B is looked up again after A's fault response, walks on its own and
       receives its own translation or its own fault.
   * - B accepted before the walk of A has passed guest level 2, B of
       another PASID or DID, or a context with the guest stage disabled
     - Two walks side by side.
     - Unchanged, two walks side by side.
   * - B of the same page as A
     - B waits on A's walk.
     - Unchanged, B waits on A's walk.

B waits on one walk at most. When several walks of the region have passed
level 2, B waits on the walk of its own page if there is one, otherwise on
one of the others, and when it is looked up again it does not wait on a
region walk a second time. Each faulting walk still gives exactly one fault
record, carrying the GVA of the request that started it, so the number and
the contents of the records do not change. The order of responses and
records of requests that do not wait on each other stays free, as the
Djembe-PTW Interface states.

A request that waits on a region walk holds no walk slot. After that walk
ends, it may still wait for a response credit before its own walk starts,
for instance while the front end holds ``fe_rsp_ready`` low, and the busy
slot count in STATUS can then read 0. With ECO 1, step 3 of the invalidation
sequence of section 7.1 therefore also waits until the front end has
received the response of every request that it had outstanding at step 1.
