======================
Djembe-PTW Interface
======================

1. Overview
===========

This document specifies what is seen at the ports and registers of
``djembe_ptw``. It gives every port, handshake, field layout and register,
and the outcome wherever two requests can meet on one address or resource.
Where the order of two outcomes is free, it says so. The structure behind
the ports is given in the Djembe-PTW Specification.

The block translates a guest virtual address (GVA), under a PASID and a
domain ID (DID), into a host physical page. Requests and responses pass on
the front-end ports, page-table reads on the AXI4 read port, invalidation
commands and their completion on the invalidation and event ports, and
configuration on the register ring.

2. Ports
========

2.1 Port list
-------------

The ports are listed below. A clock of "none" means the port is asynchronous
or is itself a clock. Every output comes from a register, and every input
passes through at most a few gates before its first register.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 9 9 50

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - none
     - north
     - core clock, 900 MHz (1000 MHz in grade ``djembe_ptw_g1000``), pin at
       the centre of the edge
   * - ``rst_n``
     - in
     - 1
     - none
     - north
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - none
     - north
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - north
     - ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - none
     - north
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 17
     - chain
     - north
     - scan chain inputs, bits 15:0 core chains, bit 16 ring chain
   * - ``scan_out``
     - out
     - 17
     - chain
     - north
     - scan chain outputs, low until the chains are stitched
   * - ``fe_req_valid``
     - in
     - 1
     - ``clk``
     - west
     - translation request valid
   * - ``fe_req_ready``
     - out
     - 1
     - ``clk``
     - west
     - block accepts a request at the next edge
   * - ``fe_req_data``
     - in
     - 128
     - ``clk``
     - west
     - request (section 4.1)
   * - ``fe_rsp_valid``
     - out
     - 1
     - ``clk``
     - west
     - response valid
   * - ``fe_rsp_ready``
     - in
     - 1
     - ``clk``
     - west
     - front end takes the response
   * - ``fe_rsp_data``
     - out
     - 64
     - ``clk``
     - west
     - response (section 4.2)
   * - ``inv_cmd_valid``
     - in
     - 1
     - ``clk``
     - west
     - invalidation command valid
   * - ``inv_cmd_ready``
     - out
     - 1
     - ``clk``
     - west
     - block accepts a command
   * - ``inv_cmd_data``
     - in
     - 128
     - ``clk``
     - west
     - command (section 4.3)
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - north
     - event record valid
   * - ``evt_ready``
     - in
     - 1
     - ``clk``
     - north
     - consumer takes the record
   * - ``evt_data``
     - out
     - 128
     - ``clk``
     - north
     - event record (section 4.4)
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - east
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - east
     - fabric takes the read address
   * - ``axi_arid``
     - out
     - 5
     - ``clk``
     - east
     - read ID, the walk slot index
   * - ``axi_araddr``
     - out
     - 40
     - ``clk``
     - east
     - line address, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - east
     - 1 (two beats)
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - east
     - 5 (32 bytes a beat)
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - east
     - 1 (INCR)
   * - ``axi_arlock``
     - out
     - 1
     - ``clk``
     - east
     - 0 (normal access)
   * - ``axi_arcache``
     - out
     - 4
     - ``clk``
     - east
     - 4'b0010 (normal, non-cacheable, non-bufferable)
   * - ``axi_arprot``
     - out
     - 3
     - ``clk``
     - east
     - 3'b010 (unprivileged, non-secure, data)
   * - ``axi_arqos``
     - out
     - 4
     - ``clk``
     - east
     - 0
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - east
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - east
     - block takes the beat
   * - ``axi_rid``
     - in
     - 5
     - ``clk``
     - east
     - read ID of the beat
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - east
     - beat data
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - east
     - beat response, 0 OKAY
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - east
     - last beat of the read
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - north
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - north
     - ring byte valid, high on each byte of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - north
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - north
     - ring byte valid

The AR pins lie in the upper half of the east edge and the R pins in the
lower half. The south edge carries no pins.

2.2 Port timing
---------------

Each interface has the external delay budget below, counted from the mean
arrival of its clock at the block's registers, in both modes. Inputs are
driven by a ``BUFx4_ASAP7_75t_L`` and outputs see a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Delay in and out
     - Left inside the block at 900 MHz, after 33 ps uncertainty
   * - Front-end request and response
     - 445 ps
     - 633 ps
   * - Invalidation and event
     - 500 ps
     - 578 ps
   * - AXI4 read
     - 610 ps
     - 468 ps
   * - Register ring
     - 4 ns
     - 5.967 ns of the 10 ns ring period
   * - Scan
     - 50% of the period
     - 5 ns of the 10 ns shift period

The 1000 MHz grade, ``djembe_ptw_g1000``, keeps each budget's share of the
period: 401 ps for the front end, 450 ps for invalidation and event, and
549 ps for the AXI4 read port, which leave 566 ps, 517 ps and 418 ps inside
the block. The ring and scan budgets are unchanged. Everything else in this
document holds for both grades.

3. Handshakes
=============

3.1 Valid and ready
-------------------

The front-end, invalidation, event and AXI channels use the same valid and
ready handshake. A transfer takes place at a rising edge of ``clk`` at which
valid and ready are both high. A sender that raises valid holds valid and its
data unchanged until the transfer. A receiver may raise and lower ready at
any time, and the block's ready outputs never depend combinationally on a
valid input. The block obeys the sender's rule on ``fe_rsp_*``, ``evt_*`` and
``axi_ar*``, and expects it on ``fe_req_*``, ``inv_cmd_*`` and ``axi_r*``.

3.2 Front-end requests and responses
------------------------------------

The block accepts at most one request per cycle. The front end keeps the tags
of outstanding requests distinct. Every accepted request gets exactly one
response, except a request accepted in the reset window (section 7.1).

Responses leave in any order relative to one another, and the tag pairs each
response with its request. A hit can pass an earlier miss.

A hit accepted at edge 0 while ``fe_rsp_ready`` is high at edges 0 to 5 has
its response presented after edge 4 and sampled at edge 5. The hit latency is
therefore 5 cycles, and the bench figure ``hit_latency_max_cycles`` is the
largest such count over every hit of a run accepted while ``fe_rsp_ready``
stays high. With back-to-back hits, ``fe_rsp_ready`` high and no fill,
replay or sweep pending, ``fe_req_ready`` stays high, so
``lookup_rate_pct`` is 100.

``fe_req_ready`` is registered, and it is low in a cycle for one of the
reasons below.

* The core domain is in reset, or the clearing sweep after a core reset is
  running.
* The front end has won the TLB port for the next cycle but gets no
  response credit (see below). There are 6 credits, one per response-queue
  entry, and each request, fill write, fault pass or replay in flight holds
  one from its grant until its response is sampled or it misses. A grant
  that the front end does not use returns its credit.
* The replay queue (16 entries) has no room for another request, counting
  the requests and replays in flight that could still miss.
* A fill, a replay or an invalidation sweep access has won the TLB port for
  the next cycle, whether or not it has the credit to use it.

The TLB port is given one cycle ahead of its use to one of four sources in
round-robin order (fill, replay, sweep, front end), searching from the
source after the last winner. The winner is chosen among the sources that
want the port, and a source wants it under the condition listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Source
     - Wants the port
     - Needs a credit
   * - Fill probe
     - always
     - no
   * - Fill write
     - except from the grant of the invalidation sweep's read of the fill's
       TLB set until the grant of the sweep's write of that set, or until
       the read has found no entry of the scope there
     - yes
   * - Fault pass
     - always
     - yes
   * - Replay
     - when the replay queue offers one and no replay was granted in the
       previous cycle
     - yes
   * - Sweep read or write
     - while the pass is pending
     - no
   * - Front end
     - while the replay queue has room, whether or not ``fe_req_valid`` is
       high
     - yes

A winner that needs a credit is granted only when a credit is held at the
start of the cycle or is returned at the granting edge. A credit is returned
at an edge by a response sampled on ``fe_rsp_*``, by a front-end grant of
the previous cycle that goes unused because ``fe_req_valid`` is low, and by
a request or replay that misses. A winner without a credit puts no pass
into the port in that cycle, and the turn moves on. The first fill write,
fault pass or replay that loses its turn in this way is owed the next
credit. Until it has been granted or no longer waits, no other source is
granted a credit. A fill write that waits for the invalidation sweep to
write its set does not count as waiting.

While ``fe_rsp_ready`` stays high and no credit is owed, every winner finds
a credit, so a waiting source owns the port within four cycles of wanting
it, and the front end waits at most three cycles while others are waiting
and keeps at least one cycle in four. When credits return one at a time,
the owed source is granted within four cycles of the first credit returned,
and every waiting fill write, fault pass or replay within four cycles of the
third credit returned after it wanted the port.

Under a continuous stream of hits during an invalidation, each TLB sweep
pass takes exactly one front-end cycle, so one command costs the front end
256 cycles plus one for each set that holds an entry in the scope. Misses to
distinct pages accepted back to back never park while a walk slot is free.

3.3 Invalidation commands
-------------------------

The block accepts one command at a time. ``inv_cmd_ready`` is low from the
accepting edge until the command's completion record has entered the event
queue, during a core reset and during the clearing sweep that follows it.
Each accepted command gives exactly one completion record, except a command
accepted in the reset window.

In revision ``eco2`` the completion record also waits for every walk that
was in flight at acceptance (section 6.2). ``inv_cmd_ready`` can then stay
low for as long as such a walk takes, with its memory latency, its response
held by ``fe_rsp_ready`` and its fault record held by ``evt_ready``.

3.4 Events
----------

The event queue holds 4 records and presents them in the order they were
queued. Fault records and completion records are queued by a round-robin
choice when both are waiting, so the order of a fault record and a
completion record waiting at the same time is free, but a completion record
waiting with fault records is queued after at most one of them. When several faulting
walks wait for room, the lowest slot goes first, so the order of the fault
records of different walks is free too. In revision ``eco2`` a completion
record follows the fault records of the walks that were in flight at its
command's acceptance. The consumer may hold ``evt_ready``
low for any time. Faulting walks then keep their slots, and the block backs
up as listed in section 6.1.

3.5 AXI4 reads
--------------

Each read is one 64-byte line, issued with the fixed AR fields of section 2.1
and ``axi_arid`` equal to the issuing walk slot. At most ``WALK_SLOTS`` reads
are outstanding and each ID has at most one read outstanding, so the IDs of
outstanding reads are distinct. The block issues at most one AR per cycle
and keeps ``axi_arvalid`` and the AR fields stable until ``axi_arready``.

The fabric returns two beats per read, beat 0 with bytes 0 to 31 of the line
and beat 1 with bytes 32 to 63, ``axi_rlast`` high on beat 1. Beats of
different IDs may interleave in any order. ``axi_rready`` is high in every
cycle in which the core domain is out of reset. The walk uses the one entry
of the line that it asked for. If the beat that holds that entry has
``axi_rresp`` other than 0 (OKAY), the walk ends with status 6, and the
response of the other beat is ignored. A walk may go on as soon as the beat
that holds its entry has arrived, but its slot issues no further read until
the last beat of the line has arrived, so an ID is never reused while a beat
of it is still due. The fabric never returns a beat for an ID without an
outstanding read, and the block's behaviour after such a beat is not
defined. The block never writes memory. The number of reads of each kind of
walk is given in the Djembe-PTW Specification (section 3.3, two-dimensional
walk). A walk that needs no read, such as one with both stages disabled, is
answered however long ``axi_arready`` stays low, in whichever slot it runs.

3.6 Register ring
-----------------

A ring packet is 8 consecutive bytes, each with ``ring_in_frame`` high, laid
out as in section 5.1. A node forwards responses unchanged, decrements the
hop count of a request whose hop count is not zero and forwards it, and
consumes a request whose hop count is zero. A consumed request does not
appear on ``ring_out_*``. Packets may follow one another with no idle cycle
between them. A node answers a consumed request with one response packet,
which it sends once its input has been idle for a cycle.

A byte that enters a node leaves it two ``ring_clk`` cycles later. The node
needs the second cycle because a response and a request for the node both
carry hop count 0, and only the command byte tells them apart.

The ring master has one access outstanding at a time. A request addressed
to a node that is still busy with an earlier one (waiting on the bridge or
sending its response) is consumed and dropped without an answer, which only
a master that has timed out can cause. Bytes that reach the node while its
response is being sent are dropped. The packet is lost, and its remaining
bytes may leave as a packet of fewer than 8 bytes, which the master must
ignore. No node performs an access on such a packet when an idle cycle
follows it. A node that leaves reset ignores the ring until it has seen one
cycle with ``ring_in_frame`` low, so it never starts inside a packet. A
packet whose first byte arrives in the cycle after that one is accepted.

4. Field layouts
================

4.1 Request
-----------

``fe_req_data`` is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 47:0
     - gva
     - guest virtual address, bits 11:0 ignored
   * - 67:48
     - pasid
     - process address space ID
   * - 83:68
     - did
     - domain ID
   * - 84
     - read
     - read access
   * - 85
     - write
     - write access
   * - 86
     - execute
     - execute access
   * - 87
     - privileged
     - 1 supervisor, 0 user
   * - 99:88
     - tag
     - returned unchanged in the response
   * - 127:100
     - reserved
     - ignored

4.2 Response
------------

``fe_rsp_data`` is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 11:0
     - tag
     - tag of the request
   * - 39:12
     - page
     - host physical page HPA[39:12], 0 when status is not 0
   * - 40
     - read
     - granted read
   * - 41
     - write
     - granted write
   * - 42
     - execute
     - granted execute
   * - 43
     - user
     - granted user
   * - 47:44
     - status
     - section 4.5
   * - 63:48
     - zero
     - always 0

The page and the granted bits are 0 whenever the status is not 0, permission
faults included.

4.3 Invalidation command
------------------------

``inv_cmd_data`` is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 1:0
     - scope
     - 0 domain, 1 domain and PASID, 2 address, 3 reserved (treated as 0)
   * - 9:2
     - command tag
     - returned in the completion record
   * - 25:10
     - did
     - domain ID
   * - 45:26
     - pasid
     - PASID, used by scopes 1 and 2
   * - 81:46
     - gva
     - GVA[47:12], used by scope 2
   * - 127:82
     - reserved
     - ignored

The entries each scope removes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Scope
     - TLB
     - Guest walk cache
     - Host walk cache
   * - 0
     - DID matches
     - DID matches
     - DID matches
   * - 1
     - DID and PASID match
     - DID and PASID match
     - DID matches
   * - 2
     - DID, PASID and GVA[47:12] match
     - DID and PASID match
     - DID matches

Scope 2 therefore removes every guest walk cache entry of the DID and PASID,
not only those of the command's 2 MB region.

4.4 Event record
----------------

``evt_data`` is laid out as below. A field marked with a kind is zero in the
other kind.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 3:0
     - kind
     - 1 walk fault, 2 invalidation complete
   * - 7:4
     - status
     - fault status 2 to 7 (kind 1), 0 (kind 2)
   * - 8
     - stage
     - 0 guest, 1 host (kind 1)
   * - 10:9
     - level
     - 0 to 3 for levels 1 to 4 (kind 1)
   * - 22:11
     - tag
     - request tag of the walk's first requester (kind 1)
   * - 70:23
     - gva
     - GVA of the walk's first requester (kind 1)
   * - 90:71
     - pasid
     - PASID of the walk or of the command
   * - 106:91
     - did
     - DID of the walk or of the command
   * - 114:107
     - command tag
     - command tag (kind 2)
   * - 127:115
     - zero
     - always 0

A fault record names the entry that failed. For statuses 2 to 5 the stage and
level are those of the failing entry, and for status 6 those of the entry
that the failing read fetched. A guest format fault from GVA[47:40] not zero
with the guest stage disabled, and a status 7, report stage 0 and level
field 3 (level 4). The gva field holds the whole GVA of the walk's first
requester, bits 11:0 included.

4.5 Status codes
----------------

The status codes of responses and fault records are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - translation found and access permitted
   * - 1
     - permission fault
     - write without granted write, execute without granted execute, or a
       user access (privileged 0) without granted user
   * - 2
     - guest entry not present
     - a guest entry with bit 0 clear
   * - 3
     - host entry not present
     - a host entry with bit 0 clear
   * - 4
     - guest entry format fault
     - a guest entry with a bit of 51:40 set, PS set at level 4, a 2 MB
       leaf with a bit of 20:13 set or a 1 GB leaf with a bit of 29:13 set,
       or GVA[47:40] not zero with the guest stage disabled
   * - 5
     - host entry format fault
     - as status 4, in a host entry
   * - 6
     - bus error
     - the beat that holds the entry returned ``axi_rresp`` other than OKAY
   * - 7
     - no context
     - no valid context matches the request's DID and PASID

Status 1 appears only in responses. Statuses 2 to 7 appear in the response
of the walk's first requester and in one fault record each. When an entry
has several faults, bus error is reported first, then not present, then
format. The other bits of a non-present entry are ignored.

4.6 Page-table format
---------------------

Both stages use the x86-64 four-level format. The entry bits the block reads
are listed below. Other bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 0
     - present
   * - 1
     - writable
   * - 2
     - user
   * - 7
     - page size, a leaf at levels 3 (1 GB) and 2 (2 MB), a format fault at
       level 4, ignored at level 1
   * - 39:12
     - next table or page address
   * - 51:40
     - must be 0, else a format fault
   * - 63
     - execute-disable

The guest walk reads levels 4 to 1 indexed by GVA[47:39], GVA[38:30],
GVA[29:21] and GVA[20:12]. Every guest table address is a GPA and is
translated by a host walk before the guest entry is read. The host walk reads
levels 4 to 1 of the 40-bit GPA, indexed by GPA[47:39] (zero-extended),
GPA[38:30], GPA[29:21] and GPA[20:12]. In both stages a 2 MB leaf must have
bits 20:13 zero and a 1 GB leaf bits 29:13. Bit 12 of a large leaf is PAT
and is ignored (Intel 64 and IA-32 Architectures Software Developer's
Manual, Volume 3A, section 4.5). The 4 KB page inside a large leaf that was
requested is used. Entries are 8 bytes, little
endian, and the entry at table address T and index i is at byte address
T + 8i.

Granted read is always 1. Granted write is the AND of the writable bits of
every guest entry and every entry of the final host walk. Granted execute is
1 when none of those entries has execute-disable set. Granted user is the AND
of the guest user bits. A disabled stage contributes no entries. Entries read
by host walks of guest table addresses do not contribute.

A disabled guest stage takes GVA[39:12] as the GPA page, and GVA[47:40] must
be 0. A disabled host stage takes the GPA as the HPA.

5. Register ring
================

5.1 Packets
-----------

A packet is laid out as below, one byte per ``ring_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Byte
     - Field
     - Content
   * - 0
     - hop count
     - number of nodes to pass before the target
   * - 1
     - command
     - bits 1:0 operation (1 read, 2 write), bits 5:4 status (response),
       bit 7 response
   * - 2, 3
     - address
     - register byte address, little endian
   * - 4 to 7
     - data
     - write data (request) or read data (response), little endian

A response has hop count 0, and its command byte holds bit 7 set, bit 6 and
bits 3:2 clear, its status in bits 5:4 and the request's operation in bits
1:0. Its address bytes repeat the request's address.
The data bytes of a read response hold the register value. The data bytes of
a write response and of a response with a status other than 0 are zero. The
status codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Status
     - Name
     - Cause
   * - 0
     - OK
     - access performed
   * - 1
     - not ready
     - either half of the register bridge is in reset, so nothing was done
   * - 2
     - no such register
     - address not in the map, not word aligned, or an operation other
       than 1 or 2

5.2 Register access
-------------------

Registers are 32 bits wide, in the ``clk`` domain, at word-aligned byte
addresses. An access is performed once. A write to a read-only register is
ignored and answered with status 0. An access to an address that is not in
the map or not word aligned is answered with status 2 and changes nothing.
Bits not listed read as 0 and ignore writes. A register access takes a few cycles of each clock through the
bridge, and the ring master waits for the response before it sends the next
access.

5.3 Register map
----------------

The registers are listed below. Contexts n = 0 to 15 sit at 0x100 + 16n.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x50545701
   * - 0x004
     - CONTROL
     - RW
     - bit 0 reserved for software, reads back what was written
   * - 0x008
     - STATUS
     - RO
     - bit 0 clearing sweep active, bit 1 invalidation active, bits 12:8
       busy walk slots, 0 when the block is idle
   * - 0x010
     - LOOKUPS
     - RW
     - count of lookups
   * - 0x014
     - HITS
     - RW
     - count of hits
   * - 0x018
     - MISSES
     - RW
     - count of misses
   * - 0x01C
     - WALKS
     - RW
     - count of walks started
   * - 0x020
     - FAULTS
     - RW
     - count of walk faults
   * - 0x024
     - INVALIDATIONS
     - RW
     - count of invalidation commands
   * - 0x100 + 16n
     - CTX_n_ID
     - RW
     - bit 31 valid, bit 30 guest stage enable, bit 29 host stage enable,
       bits 15:0 DID
   * - 0x104 + 16n
     - CTX_n_PASID
     - RW
     - bits 19:0 PASID
   * - 0x108 + 16n
     - CTX_n_GUEST_ROOT
     - RW
     - bits 27:0 guest root table GPA[39:12]
   * - 0x10C + 16n
     - CTX_n_HOST_ROOT
     - RW
     - bits 27:0 host root table HPA[39:12]

The counters are 32 bits wide and wrap. A write sets a counter to the written
value. LOOKUPS counts accepted front-end requests. HITS and MISSES count the
outcome of every front-end request and every replay at the TLB compare, so
their sum exceeds LOOKUPS by the number of replays. WALKS counts slot
allocations, FAULTS counts fault records entering the event queue, and
INVALIDATIONS counts completion records entering the event queue. A core
reset clears every register, the counters and the contexts included.

A context matches a request when it is valid and its DID and PASID equal the
request's. The lowest matching index wins. All contexts of one DID must carry
the same host root and host stage enable, because the host walk cache is
tagged by DID alone.

6. Ordering and collisions
==========================

6.1 Translation
---------------

The outcome wherever two requests meet on one page or resource is listed
below. In revision ``eco1`` a walk has passed guest level 2 from the cycle
after it hits the guest walk cache or checks a level-2 guest entry that points
to a table. Such a walk has passed level 2 by the time it issues the read that
follows its level-2 guest read. A walk has ended from the second cycle after
the walker step that finds its translation or its fault. The replay queue
has 16 entries, and a request that misses and waits on a walk or on a free
slot takes the lowest free entry at its merge step, three cycles after its
acceptance, and holds it until its replay is granted. The exact cycles are
given in the Djembe-PTW Specification (section 14.2, ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more misses to one page, any spacing
     - One walk, seen as one sequence of reads on the AXI port. Every request
       gets a response from the same translation, checked against its own
       access. The order of the responses is free.
   * - A miss to a page whose walk is completing
     - No second walk starts. The request is replayed after the fill and
       hits, or reads the TLB after the fill and hits.
   * - A miss next to a replay of its page that misses
     - One walk. The first of the two to reach the merge step allocates and
       the other attaches.
   * - A hit and a fill of another page into the same set
     - The hit returns the translation it read, even if the fill replaces
       that way afterwards.
   * - A request that attached to a walk that faults
     - It is replayed, misses and walks again. Each faulting walk gives its
       own fault record, so one page can give several records.
   * - A miss from the front end to the 2 MB region, PASID and DID of a
       walk in flight, with no walk of its own page in flight, in revision
       ``eco1`` only, when that walk has passed guest level 2 and has not
       ended, and one of the replay queue's entries 0 to 7 is free
     - It attaches to that walk, and when the walk ends it is replayed,
       misses and starts its own walk. Its response follows the response of
       the request that started that walk. If its own walk faults, its fault
       record follows that walk's fault record, if there is one. Its fault
       record and the first response are in a free order while
       ``fe_rsp_ready`` is low. A replay attaches only to a walk of its own page, so a
       request waits on one region walk at most. When several walks qualify,
       it waits on the one in the lowest slot, whose reads carry the lowest
       ARID. In the base and in ``eco2`` the two requests walk side by side
       and their order is free.
   * - As above in ``eco1``, but a walk of the miss's own page is also in
       flight
     - The miss attaches to the walk of its own page, as in the base,
       whichever slots the two walks hold.
   * - As above in ``eco1``, but the walk has ended with its translation or
       a fault
     - The miss starts its own walk, as in the base. A faulted walk whose
       record waits while ``evt_ready`` is low therefore holds only the
       requests of its own page and those that attached to it before it
       ended, and later misses to its region walk on their own meanwhile.
   * - As above in ``eco1``, but entries 0 to 7 of the replay queue are all
       held
     - The miss starts its own walk, or waits for a free slot as in the
       base. A request that attaches by region always takes one of entries
       0 to 7, so requests waiting on a region walk never hold more than 8
       of the 16 entries, and entries 8 to 15 stay for other misses.
   * - As above in ``eco1``, but the walk's guest walk ends in a 2 MB leaf
       at level 2 or a 1 GB leaf at level 3
     - The walk never counts as past level 2, so the miss starts its own
       walk, as in the base.
   * - A request that attached to a walk in flight when a command was
       accepted, in revision ``eco2``
     - It is replayed when that walk ends, misses and starts a new walk, to
       which the other attached requests attach. The page is walked twice,
       and these requests get the translation of the second walk. When the
       command was accepted in the cycle of the walk's TLB write or in the
       two cycles after it, the page is already in the TLB, so the replays
       hit before the completion record and the page is walked once.
   * - A request whose translation is replaced before its replay
     - The replay misses and starts a walk.
   * - Two fills of one page
     - The second writes the way that holds the page. No set holds one page
       in two ways, and no lookup hits in two ways.
   * - A fill into a set that has held at most four distinct pages since the
       last core reset
     - The fill takes the way holding its page or an invalid way, so no
       entry is replaced.
   * - A replay after the fill of its page
     - It hits, unless the page was replaced or invalidated in between.
   * - Two walk-cache fills that meet
     - The first is written and the second is dropped, which costs only a
       later miss. A fill is written within 8 cycles when the cache's port
       is otherwise idle.
   * - Several contexts with the request's DID and PASID
     - The lowest index wins.
   * - A context write while a walk of that context is in flight
     - The walk uses the context sampled at its start. Whether that is the
       old or the new value is free when the write and the walk start fall
       in the same cycle. Software must not rewrite a context in use.
   * - A context write after TLB or walk-cache fills of its translations
     - The cached translations stay. Software invalidates them.
   * - A response queue, replay queue or slot table that is full
     - ``fe_req_ready`` is low or the request parks. No request is lost. A
       request waiting for a free slot has no priority over newer misses,
       so its wait has no fixed bound.
   * - The event queue full and a walk faults
     - The walk keeps its slot until its record is queued.

6.2 Invalidation
----------------

A command is accepted at edge A. Its completion record is offered on
``evt_*`` after every response that could carry a removed translation has
been sampled. The outcome of each case is listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A hit that read its set before the sweep cleared it
     - Its response is sampled before the completion record is offered, and
       it may carry a removed translation.
   * - A lookup that reads a set after the sweep cleared it
     - It misses, unless a walk refilled the entry, and walks.
   * - A walk that starts after A
     - A walk-cache hit inside the scope is taken as a miss until the
       completion record is queued, so every entry of the scope that the walk
       uses is read from memory after A.
   * - A walk in flight at A, in this stepping
     - It is not stopped. It may fill the TLB and the walk caches after the
       completion record with the translation it read, and requests that
       merged with it receive that translation. Software must drain walks
       before invalidating.
   * - A walk in flight at A, in revision ``eco2``
     - It returns its translation to its first requester but writes
       nothing into the TLB after A or into the walk caches after A + 1,
       and the completion
       record waits until it has ended and that response has been sampled.
       A later request for its page misses and walks again, unless the
       walk's TLB write came before A, and a later walk that would have used
       its walk-cache entries reads memory instead. A walk counts as in
       flight from the third edge after its first request was accepted. The
       outcome at each edge around the walk's end is given in the
       Djembe-PTW Specification (section 14.3, ECO 2).
   * - A walk-cache fill still waiting for its cache's port in the cycle
       after A, in revision ``eco2``
     - It is dropped, whatever walk it came from, which costs only a later
       miss.
   * - A fill of a fresh walk into a set not yet swept
     - The sweep removes the entry if it lies in the scope.
   * - A fill of a fresh walk into a set that the sweep has read and not yet
       cleared
     - The fill is written after the sweep has finished with that set, in
       the TLB and in the walk caches alike, so the entry stays.
   * - A second command while one is active
     - Not accepted, because ``inv_cmd_ready`` is low.
   * - A command during the clearing sweep
     - Not accepted until the clearing sweep ends.
   * - A register read of STATUS during a command
     - Bit 1 is 1 from the edge after acceptance until the completion record
       is queued.

A checker can hold the rule as follows. After the completion record of a
command has been offered, a response with status 0 for a (DID, PASID, page)
inside the scope carries a translation read from the page tables after A.
In this stepping the exception is a translation from a walk that was in
flight at A, or from a later hit on an entry that such a walk filled. In
revision ``eco2`` the rule holds without exception.

6.3 Registers and ring
----------------------

The outcomes of ring accesses against resets and other traffic are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A ring access during a core reset
     - Answered with status 1, nothing done, an access already waiting on
       the bridge included.
   * - A ring access to this node during its own ring reset
     - Dropped with no response. Packets for nodes behind this one are
       dropped too.
   * - A core reset during a bridge transfer
     - The answer is status 0 if the access completed before the reset,
       otherwise status 1. After status 1 a write was either performed
       before the core domain entered reset, and then cleared by it, or not
       performed at all. It is never performed after the reset.
   * - A ring reset during a bridge transfer
     - No response. A write is performed once or not at all.
   * - A ring access during the clearing sweep
     - Performed normally.
   * - A counter write in the cycle the counter counts
     - The written value is kept and that count is lost.

7. Resets at the ports
======================

7.1 Reset window
----------------

A domain is in reset from the first edge of its clock at which its
synchronized reset is sampled high. From that edge on its ready and valid
outputs are low, so no port accepts or offers a transfer while the logic
behind it is in reset. Between the fall of the pin and that edge there is a
window in which the ports still work. For ``rst_n`` the window is at most
4 ``clk`` edges (4.4 ns at 900 MHz) at the core ports, and at most 30 ns at
the register ring, after which the node answers status 1. For
``ring_rst_n`` the window is at most 40 ns at ``ring_out_frame``. A request
or command accepted in the window, at that edge included, gets no response
or completion. A response, event or AR sampled in the window was delivered.
The windows of each domain are derived in the Djembe-PTW Specification
(section 8.1, reset rules).

7.2 Port values in reset
------------------------

The outputs while each reset is active are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outputs
     - ``rst_n`` low
     - ``ring_rst_n`` low
   * - ``fe_req_ready``, ``inv_cmd_ready``
     - 0, and 0 during the clearing sweep after the reset
     - unchanged
   * - ``fe_rsp_valid``, ``evt_valid``
     - 0
     - unchanged
   * - ``axi_arvalid``, ``axi_rready``
     - 0
     - unchanged
   * - ``ring_out_frame``
     - unchanged, the node keeps forwarding and answers not-ready
     - 0

7.3 Minimum lengths and first access
------------------------------------

``rst_n`` and ``ring_rst_n`` must each stay low for at least 20 ns (two
``ring_clk`` periods), with both clocks running. The clearing sweep takes
256 ``clk`` cycles after the core domain leaves reset, and ``fe_req_ready``
and ``inv_cmd_ready`` rise 259 or 260 ``clk`` cycles after ``rst_n`` rises.
Every set looked up in the first cycle after that misses. Each half of the
register bridge stays in reset for a fixed hold after both synchronized
resets of its domain have ended, 40 ``clk`` cycles in the core half and
6 ``ring_clk`` cycles in the ring half. After either pin rises, the core half
is out within 47.8 ns and the ring half between 70 ns and 80 ns. A ring
access is answered not-ready until the ring half is out, then served.
