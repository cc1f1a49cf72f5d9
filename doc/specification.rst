=========================
Djembe-PTW Specification
=========================

1. Design
=========

Djembe-PTW is the nested page-table walker of the SoC's IOMMU. It translates
a guest virtual address (GVA), under a PASID and a domain ID (DID), into a
host physical page. A four-way TLB answers most requests. A miss starts a
two-dimensional walk of the guest and host page tables in memory, read over
an AXI4 read-only port. The SoC places four copies, one per I/O quadrant.

The block is implemented flat as one level, ``djembe_ptw``, in ASAP7. Its main
figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock ``clk``
     - 900 MHz (1.111 ns)
   * - Ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Lookup rate
     - one request per cycle
   * - Hit latency
     - 5 cycles, accepting edge to sampling edge
   * - TLB
     - 4 ways of 256 sets, 1,024 translations of 4 KB
   * - Walk slots
     - ``WALK_SLOTS``, 24 (12 to 24 allowed)
   * - Reads per walk
     - at most 24, at most one issued per cycle
   * - Macros
     - eight 256x128 and one 64x256 single-port SRAMs
   * - Standard cells
     - 40,762 after synthesis with 24 slots (50,000 planning estimate)
   * - Outline
     - 3:2, 46% starting utilization, fixed at RTL freeze

The ports, field layouts, handshakes and registers are given in the
Djembe-PTW Interface document, which a verification engineer can work from
alone. This document gives the structure behind them. The integration rules
are in the Djembe-PTW Integration Notes.

2. Units
========

The block is divided into the units below. Each unit is one module in its
own file, built at full size from the first synthesis. The flop and cell
counts below are the planning estimates for 16 walk slots, and the synthesis
figures are given after the table.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 10 10

   * - Unit
     - Module
     - Function
     - Flops
     - Cells
   * - Lookup pipeline
     - ``ptw_lookup``
     - intake register, TLB port arbitration, TLB read and way compare,
       hit select, permission check, response queue
     - 1,400
     - 7,000
   * - Slot table
     - ``ptw_slot_table``
     - walk slots in flops, one-cycle merge or allocate of each miss
     - 3,400
     - 14,000
   * - Replay queue
     - ``ptw_replay_queue``
     - 16 parked requests, each waiting on a slot or on a free slot
     - 1,800
     - 5,000
   * - Walker
     - ``ptw_walker``
     - slot scheduler, two-dimensional step sequencing, table address
       generation
     - 700
     - 4,500
   * - Walk caches
     - ``ptw_walk_cache``
     - two instances (guest, host), two ways each, lookup and fill
     - 400
     - 2,500
   * - Checker
     - ``ptw_checker``
     - entry format and permission checks at every step
     - 200
     - 2,500
   * - Read port
     - ``ptw_axi_read``
     - AR issue, R capture, line buffer write, entry select
     - 600
     - 3,000
   * - Invalidation engine
     - ``ptw_inval``
     - command intake, sweeps of TLB and walk caches, completion
     - 300
     - 2,000
   * - Event queue
     - ``ptw_event_queue``
     - fault and completion records, 4 entries
     - 600
     - 2,000
   * - Context table
     - ``ptw_context_table``
     - 16 contexts of domain, PASID, guest root, host root and enables
     - 1,550
     - 4,000
   * - Register ring
     - ``ptw_ring_node``, ``ptw_reg_bridge``, ``ptw_regs``
     - ring node (ring clock), crossing bridge, registers and counters
     - 800
     - 3,500

SRAMs, clock gates and synchronizers sit behind the wrappers
``ptw_sram_256x128``, ``ptw_sram_64x256``, ``ptw_clock_gate`` and ``ptw_sync``.
The package ``ptw_pkg`` holds the field layouts. ``WALK_SLOTS`` is the only
sizing parameter. It is set to the value from 12 to 24 whose cell count lies
nearest 50,000. The first synthesis gave 36,145 cells with 16 slots and
40,762 cells with 24, so a slot costs about 580 cells rather than the 900 of
the plan. No value in the range reaches 50,000, and ``WALK_SLOTS`` is
therefore 24. The read ID is 5 bits wide, which covers 24 slots.

The engine has 134 clock gates. The context table adds one per context word
(64 in all), and the event queue one per entry.

The context table holds the table roots in flops because the request carries
none, and fetching a context from memory would push a walk past 24 dependent
reads.

3. Translation
==============

3.1 Lookup pipeline
-------------------

The lookup pipeline has five stages, listed below. Edge n is the n-th rising
edge of ``clk`` after the edge that accepts the request.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Work
     - Registered at
   * - L0
     - request captured in the intake register, with no logic between the
       port and the register
     - edge 0
   * - L1
     - set index GVA[19:12], arbitration of the TLB port, address and enable
       to the four ways
     - edge 1 (macro address)
   * - L2
     - SRAM read, tag compare in each way, per-way hit and payload registered
     - edge 2
   * - L3
     - hit-way select and permission check, a miss merged, allocated or
       parked on the slot comparison made at L2
     - edge 3
   * - L4
     - response written to the response queue, whose head register drives
       ``fe_rsp_*``
     - edge 4

A hit accepted at edge 0 is presented on ``fe_rsp_*`` after edge 4 and is
sampled by the front end at edge 5 when ``fe_rsp_ready`` is high. The
response queue has 6 entries, shifts toward entry 0, and entry 0 drives the
port, so a response pushed into an empty queue is presented at once and the
bound holds for every hit accepted while ``fe_rsp_ready`` stays high.

The owner of L1 is decided one cycle ahead, at the edge that registers
``fe_req_ready``. Four sources compete for L1: a fill (its probe, write or
fault pass), a replay, a sweep access (of the clearing sweep after reset or of
an invalidation sweep) and the front end. When another source is granted the
next cycle, ``fe_req_ready`` is low for the current cycle, so a request
accepted at an edge always owns L1 in the following cycle and a hit is never
delayed inside the pipeline. The grant follows the rules below.

* During the clearing sweep after a core reset, L1 belongs to the sweep
  alone.
* Otherwise the four sources are served in round-robin order (fill, replay,
  sweep, front end). The turn moves to the source after the winner, so every
  waiting source owns L1 within four cycles.
* The front end takes its turn whether or not a request is presented. A turn
  given to an idle front end leaves L1 unused in that cycle.
* A replay is never granted in two consecutive cycles.

Under a continuous request stream with other sources waiting,
``fe_req_ready`` is therefore low in the cycles given to them, and the front
end keeps at least one cycle in four.

The pipeline uses credits so that no stage ever stalls. The response queue
has one credit per entry, 6 in all. Every L1 entrant (front-end request,
replay, fill write or fault pass) takes one credit when it is granted, one
cycle before it uses L1. A fill probe takes none, because it gives no
response. A lookup that misses returns its credit at L3, and a front-end
grant that is not used returns its credit at once. A sampled response returns
its credit too.

Fill and replay eligibility use the credits held at the start of the cycle.
The front end's credit test also counts the credits returned at the same
edge (by a sampled response, a miss at L3 or an unused grant), so that six
credits carry one lookup per cycle. A front-end request or a replay is also
admitted to L1 only when the replay queue (16 entries) has room for it,
counting the lookups between grant and L3, since each of them can miss and
park. ``fe_req_ready`` is therefore low while no credit is free (counting the
returns at the same edge) or no replay-queue entry is free, as well as in
cycles given to another source.

With 7 or more credits, a hit accepted right after a stall can be sampled only at edge 6
(section 15.4). With 6, every hit accepted while ``fe_rsp_ready`` stays high
until it is sampled meets the bound.

3.2 Misses, slots and replays
-----------------------------

Every lookup is compared with every busy slot. The comparison is made in
two parts per slot, as a region match (GVA[47:21], PASID and DID) and a page
match (GVA[20:12]), registered at L2 against the slot keys. The compare at L2
skips free slots, a slot being released in that cycle and a slot whose
completion pass is at L3, so a lookup never merges into a slot that is about
to be reused. The exact match is the AND of the two parts, formed at L3. A
miss with an exact match attaches to that slot and parks in the replay
queue, waiting on the slot. A miss with no exact match takes the lowest free
slot, which starts a walk. A miss that finds no free slot parks in the replay
queue, waiting on any free slot. The merge index comes from an exact-first
priority encoder, built as a tree of logarithmic depth, which takes the
lowest exact match.

Only one lookup reaches L3 per cycle. A slot allocated at L3 is not yet in
the L2 comparison of the lookup one stage behind, so that lookup is compared
with the allocating lookup directly at L2. Its region and page results are
registered per slot (``ahead_region_q`` and ``ahead_page_q``) and combined
with the slot compare at L3. Two misses to one page therefore never start two
walks, however closely they follow each other. Misses to distinct pages that
follow each other back to back never park while a slot is free.

A slot holds its first request whole (GVA, PASID, DID, access type and tag),
the walk state (step, guest level, host level, table address and sampled
context), the accumulated permissions, the beat count of its outstanding
read and the walk's outcome.

A walk completion enters L1 as a fill. The fill engine takes one completion
at a time, and takes the next only after the previous write has passed L3.
A fill makes two passes through L1, first a probe read of the set and then,
once the probe has reached L3, the write. The probe is needed because the
TLB ways are single-port macros and the fill must know whether a way already
holds its page. The fill writes the way that already holds the page if there
is one, otherwise the lowest invalid way, otherwise the way named by a
two-bit replacement counter that advances at every fill write. Between the
probe and the write no other fill can use L1, and an invalidation sweep only
clears ways, so no set ever holds one page in two ways. Because an invalid
way is always taken before a victim, a TLB set that has held at most four
distinct pages since the last core reset never replaces an entry. The write
pass carries the first requester's response down L2 to L4, with the same
permission check as a hit. A probe takes no response credit, and the write
pass waits for one.

A walk that faulted first queues its fault record in the event queue. Its
completion then makes a single fault pass through L1 instead of the probe
and the write. The fault pass takes a credit, writes nothing and carries the
first requester's fault response.

A slot stays busy, and matchable by the slot compare, until its write pass
or fault pass has passed L3, and it is released in the following cycle. A
lookup that read the set before the fill's write and misses at L3 therefore
still finds the slot busy, so it attaches to it instead of starting a second
walk. When the slot is released, every request attached to it becomes
eligible for replay at L1. Eligible entries of the replay queue are replayed
in rotating order, starting after the last entry replayed. A replay is a
lookup like any other. A replay after a completed fill hits, unless the page
was replaced or invalidated since. A replay that misses (the walk faulted, or
the page was replaced or invalidated since) allocates a slot or parks again.
Requests attached to a faulting walk are therefore replayed, miss and walk
again. Requests waiting on any free slot become eligible whenever a slot is
free.

Because a fill or a replay enters the pipeline like a front-end request, the
response port has a single source. Responses leave in L4 order, which is not
the order of acceptance, and the tag pairs each response with its request.

3.3 Two-dimensional walk
------------------------

Guest and host tables use the x86-64 four-level format with 4 KB leaves, a
48-bit GVA and 40-bit physical addresses. The guest walk reads levels 4 to 1
indexed by GVA[47:39], GVA[38:30], GVA[29:21] and GVA[20:12]. Each guest
table address is a guest physical address (GPA), so the host walk translates
it before the guest entry is read. The host walk reads levels 4 to 1 indexed
by the GPA's bits [47:39] (zero-extended from bit 39), [38:30], [29:21] and
[20:12]. The GPA of the final guest leaf is translated by one more host walk.

A walk starts with a context lookup on (DID, PASID), which returns the guest
root (a GPA), the host root (an HPA) and the two stage enables. The walker
samples the context once at walk start. A disabled guest stage takes
GVA[39:12] as the GPA page and requires GVA[47:40] to be zero. A disabled
host stage takes the GPA as the HPA.

The walker serves one slot per cycle. In that cycle it looks up the guest or
the host walk cache, issues at most one read, or checks a returned entry.
The read counts of a walk are derived below from the format, for walks that
end in 4 KB leaves. Each count is exact for the case named, with no other
walk-cache hit than the one stated.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Stages enabled
     - Case
     - Guest reads
     - Host reads
   * - guest and host
     - no walk-cache hit
     - 4
     - 5 x 4 = 20
   * - guest and host
     - every host translation hits the host walk cache
     - 4
     - 0
   * - guest and host
     - guest walk cache hit, final host translation misses
     - 1
     - 4
   * - guest and host
     - guest walk cache hit, final host translation hits
     - 1
     - 0
   * - guest only
     - no walk-cache hit
     - 4
     - 0
   * - guest only
     - guest walk cache hit
     - 1
     - 0
   * - host only
     - host walk cache miss
     - 0
     - 4
   * - none
     - any
     - 0
     - 0

The worst case is 24 dependent reads, four guest steps of up to five reads
each (four host reads and the guest entry) and four reads for the final host
translation. Large leaves end a walk earlier and never raise the count.

A walk-cache fill is written within 8 cycles of the walker step that
produced it when no lookup or sweep uses that cache's port meanwhile, so a
later walk that looks the cache up after that time sees the entry.

Every read is a 64-byte line (ARLEN 1, ARSIZE 5, INCR, 64-byte aligned
address) whose ARID is the slot index. Reads wait in a 4-entry AR queue whose
head drives the port. A slot has at most one read outstanding and issues the
next only after the last beat of the previous one, so the IDs of outstanding
reads are distinct. ``axi_rready`` is held high outside reset, and every
beat is registered in the R register. AXI4 may
interleave the beats of different IDs, so each slot counts its own beats.
Each beat is written to the line buffer row of its slot, and the entry the
walk needs is taken from the R register in the cycle its beat is written.
The line buffer is read only when the walker cannot check the entry in that
cycle. The read port is read only, so the accessed and dirty bits of an
entry are never written.

A large leaf (2 MB at level 2, 1 GB at level 3) in either stage is split into
the 4 KB page that was requested. The TLB and the host walk cache hold only
4 KB translations.

3.4 Permissions and faults
--------------------------

Each returned entry is checked at its step. The format rules are those of
the Djembe-PTW Interface document (page-table format), and the outcome of a
failed check is one of the statuses below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Status
     - Meaning
     - Cause
   * - 0
     - OK
     - translation found and the access permitted
   * - 1
     - permission fault
     - access not covered by the granted permissions
   * - 2
     - guest entry not present
     - guest entry with bit 0 clear
   * - 3
     - host entry not present
     - host entry with bit 0 clear
   * - 4
     - guest entry format fault
     - bits 51:40 set, PS at level 4, misaligned large leaf, or GVA[47:40]
       not zero with the guest stage disabled
   * - 5
     - host entry format fault
     - as status 4, in a host entry
   * - 6
     - bus error
     - the beat holding the entry returned RRESP other than OKAY
   * - 7
     - no context
     - no valid context matches the DID and PASID

Granted permissions are formed over the entries of the final translation,
which are the guest entries of every level and the host entries of the final
host walk. Write is the AND of their writable bits, execute is granted when
none of them has execute-disable set, user is the AND of the guest user bits,
and read is always granted. Host walks of guest table addresses do not
contribute. The TLB stores the granted permissions with the translation, and
the check at L3 is the same for hits and for walk completions. A request
faults with status 1 when it asks for write without granted write, asks for
execute without granted execute, or is a user access without granted user.

A walk that fails with status 2 to 7 fills nothing. One event record is
queued, carrying the whole GVA of the walk's first requester, and the first
requester then gets the fault status in its response (section 3.2). A
no-context fault and a guest format fault from GVA[47:40] with the guest
stage disabled report stage 0 and level field 3. A request attached to a
faulting walk is replayed, misses and walks again, so it receives its own
fault. A permission fault is not a walk fault. The walk fills the TLB, and
only the requester's response carries status 1, with no event. In every
response whose status is not 0, permission faults included, the page and
the granted bits are 0.

A bus error ends a walk with status 6 only when the beat that holds the
needed entry has RRESP other than OKAY. An error on the other beat of the
line is ignored.

4. Memories
===========

4.1 Macros and roles
--------------------

All nine macros are the kit's fakeram views. The project supplies its own
behavioural model for each, because the stock model of the 256x128 ORs its
writes and the 64x256 has an empty one. Each macro is single-port, with
218 ps clock-to-output and 50 ps setup and hold in a typical-only view. Its
timing is derated by 10% for sign-off, and every figure that rests on it is
an estimate. The RTL never uses read data after the cycle that follows the
read. The roles are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 18 26

   * - Role
     - Macro
     - Count
     - Size (um)
     - Word
   * - TLB ways 0 to 3
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - section 4.2
   * - Guest walk cache ways 0, 1
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - section 4.3
   * - Host walk cache ways 0, 1
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - section 4.4
   * - Line buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - section 4.5

Every pin of a macro is on M4 at its west edge, with read data lowest, write
data above it, and address, enables and clock at the top. The 256x128 has
read data from 0.05 um to 36.6 um and write data from 39.2 um to 75.8 um at a
0.288 um pitch. The 64x256 has read data from 0.05 um to 12.3 um and write
data from 19.5 um to 31.8 um on every M4 track (0.048 um), so each of its
pins needs its own escape track.

4.2 TLB word
------------

A TLB way is indexed by GVA[19:12], which gives 256 sets, so the tag holds
GVA[47:20]. The word is laid out as below. Unused bits are written as zero.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Content
   * - 0
     - valid
     - word holds a translation
   * - 28:1
     - tag
     - GVA[47:20]
   * - 48:29
     - pasid
     - PASID of the translation
   * - 64:49
     - did
     - domain ID of the translation
   * - 65
     - write
     - granted write
   * - 66
     - execute
     - granted execute
   * - 67
     - user
     - granted user
   * - 95:68
     - page
     - host physical page HPA[39:12]
   * - 127:96
     - zero
     - unused

A lookup hits in a way when the word is valid and its tag, PASID and DID
equal the request's. Granted read is not stored, because it is always 1.

4.3 Guest walk cache word
-------------------------

The guest walk cache holds level-2 guest entries that point to a level-1
table, with the table address already translated to a host address. A hit
lets a walk read the guest level-1 entry at once. The key is (DID, PASID,
GVA[47:21]). The set index is GVA[28:21] and the tag holds GVA[47:29]. The
word is laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Content
   * - 0
     - valid
     - word holds an entry
   * - 19:1
     - tag
     - GVA[47:29]
   * - 39:20
     - pasid
     - PASID
   * - 55:40
     - did
     - domain ID
   * - 56
     - write
     - AND of the writable bits of guest levels 4 to 2
   * - 57
     - execute
     - no execute-disable in guest levels 4 to 2
   * - 58
     - user
     - AND of the user bits of guest levels 4 to 2
   * - 86:59
     - table
     - HPA[39:12] of the guest level-1 table
   * - 127:87
     - zero
     - unused

A walk looks the cache up once, at its start, and fills it when it has read
a level-2 entry that is not a leaf and translated its table address. A walk
whose guest stage is disabled neither looks it up nor fills it.

4.4 Host walk cache word
------------------------

The host walk cache holds complete host translations of a GPA page. It serves
the host walks of guest table addresses and the final host walk alike. The
key is (DID, GPA[39:12]). The set index is GPA[19:12] and the tag holds
GPA[39:20]. Host tables belong to the domain, so every context of one DID
must carry the same host root and host enable. The word is laid out as
below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Content
   * - 0
     - valid
     - word holds a translation
   * - 20:1
     - tag
     - GPA[39:20]
   * - 36:21
     - did
     - domain ID
   * - 37
     - write
     - AND of the writable bits of host levels 4 to 1
   * - 38
     - execute
     - no execute-disable in host levels 4 to 1
   * - 66:39
     - page
     - HPA[39:12]
   * - 127:67
     - zero
     - unused

A walk looks the cache up at the start of every host translation and fills
it when the translation was read from memory. A walk whose host stage is
disabled neither looks it up nor fills it.

Both walk caches follow the TLB's fill rule. Each fill probes the set and
then writes the way that already holds its key, otherwise an invalid way,
otherwise the way named by a one-bit replacement counter that toggles at
every fill. A walk cache takes one fill at a time and drops a fill that
arrives while another is open, so of two fills that meet, the first is kept.
A dropped fill is safe and costs only a later miss. Its single
port serves, in order of priority, the clearing sweep, the walker's lookup,
the invalidation sweep and the fill.

4.5 Line buffer rows
--------------------

The line buffer holds the returned 64-byte lines, one line per slot, as
shown below. A row is one 32-byte beat.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Content
   * - 2s
     - beat 0 of slot s's line, bytes 0 to 31 (entries 0 to 3)
   * - 2s + 1
     - beat 1 of slot s's line, bytes 32 to 63 (entries 4 to 7)

Entry e of the line (address bits [5:3]) lies in row 2s + e[2], at bits
64 x e[1:0] + 63 down to 64 x e[1:0]. With 24 slots, rows 0 to 47 of the 64
are used.

4.6 Contents through reset
--------------------------

Macros keep their contents through a reset and power up random. After every
core reset the block clears every word of the eight 256x128 macros (the four
TLB ways and both ways of both walk caches), one set per cycle for 256
cycles, by writing a zero word.
``fe_req_ready`` and ``inv_cmd_ready`` stay low until this clearing sweep
ends. The line buffer needs no clearing, because a row is read only after
the beat of its slot's current read has been written.

5. Invalidation
===============

The invalidation engine takes one command at a time. A command names a DID,
a PASID and a GVA page, and one of the scopes below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Scope
     - Name
     - TLB and guest walk cache entries removed
     - Host walk cache entries removed
   * - 0
     - domain
     - DID matches
     - DID matches
   * - 1
     - domain and PASID
     - DID and PASID match
     - DID matches
   * - 2
     - address
     - DID and PASID match, and in the TLB the GVA page is the command's
     - DID matches
   * - 3
     - reserved
     - treated as scope 0
     - treated as scope 0

The engine starts three sweeps together in the second cycle after
acceptance. The TLB sweep visits the 256 sets in order from set 0 through
L1, and the sweeps of both walk caches visit their sets through their own
ports. At each set a sweep reads the ways, and if a valid entry lies in the
scope it makes a second pass that writes a zero word to every such way. A
TLB set with no entry in the scope costs one L1 pass, and a set with one
costs two. TLB sweep passes take their turns at L1 like any other source
(section 3.1). Under a continuous stream of hits, each pass costs the front
end exactly one cycle, so the TLB sweep of one command costs it 256 cycles
plus one for each set that holds an entry in the scope.

From the cycle after acceptance until the completion record is queued, a
walk-cache hit on an entry inside the scope is taken as a miss. A walk that
starts during the sweep therefore reads its tables from memory and cannot
copy an unswept entry into a set already swept.

The completion record is queued only after every response that could carry
a translation removed by the sweep has been delivered on ``fe_rsp_*``. The
set of such responses is taken in the cycle after the TLB sweep's last
clear. Every response then in L1 to L4 or in the response queue is marked,
and the record waits until no marked response remains and both walk-cache
sweeps have ended. A lookup that read a set before the sweep cleared it is
among the marked responses, and a lookup that read a set after its clear
cannot see the removed entry. Taking the set at acceptance instead would
miss a hit that reads a set after acceptance but before its clear
(section 15.4). ``inv_cmd_ready`` returns high after the completion record
has entered the event queue.

The event queue takes fault records and completion records in round-robin
order when both are waiting. A completion record that waits alongside fault
records is therefore queued after at most one of them.

In this stepping, walks that are in flight when a command is accepted are
not stopped. Such a walk may have read table entries before software changed
them, and it may fill the TLB and the walk caches after the completion
record with the translation it read. A request that merges with such a walk
receives that translation. Software must therefore drain the walks that
could read the changed tables before it issues the command, as described in
the Djembe-PTW Integration Notes. The message model reaches this outcome when
software does not drain (section 15.4). ECO 2 removes this rule
(section 14.3).

6. Hazards and their outcomes
=============================

The cases below are the hazards that the design must resolve, each with
the outcome that the design gives and the testbench checks.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - No.
     - Case
     - Outcome
   * - 1
     - A lookup reads the TLB in the cycle before a fill of its page and
       reaches L3 after the fill.
     - The slot stays busy until its fill has passed L3, so the lookup
       attaches to it, is replayed and hits. No second walk starts, and the
       fill's probe keeps one page in one way.
   * - 2
     - A lookup reads a set just before the sweep clears it.
     - Its response is delivered before the completion record is queued.
   * - 3
     - Back-to-back misses to one page, or a miss next to a completion or a
       replay of its page.
     - One walk. Later misses attach to the slot, or hit once the fill is
       written. A replay that misses allocates, and the next miss to the
       page attaches to it.
   * - 4
     - Replay, response or event queue, or the slot table, full with
       requests in flight.
     - No transfer is lost. ``fe_req_ready`` is low without a response
       credit or replay-queue room. Fill writes, fault passes and replays
       wait for a credit. A faulting walk keeps its slot until its record is
       queued and its fault pass has passed L3.
   * - 5
     - Sweep, fill, replay and front end want L1 in one cycle.
     - L1 is granted in round-robin order, so each waiting source owns it
       within four cycles, and the front end keeps at least one cycle in
       four. During the clearing sweep after a core reset the sweep owns L1
       alone.
   * - 6
     - R beats of several IDs interleave, and RRESP reports an error.
     - Each slot counts its own beats. An error on the beat that holds the
       entry ends the walk with status 6 and one event, and an error on the
       other beat is ignored. A slot issues no new read until the last beat
       of its previous read has arrived.
   * - 7
     - ``evt_ready`` stays low while walks fault.
     - Four records wait in the queue. Further faulting walks keep their
       slots, and once slots and replay-queue room run out,
       ``fe_req_ready`` stays low until ``evt_ready`` rises. A completion
       record waiting with fault records is queued after at most one of
       them.
   * - 8
     - An invalidation arrives while walks are in flight.
     - Base: those walks may fill stale translations after completion
       (section 5). ECO 2: they fill nothing, and completion waits for them.
   * - 9
     - Each reset alone in mid-traffic and in every cycle of a bridge
       transfer, and an access in the first cycle after it.
     - As section 8. No port accepts a transfer while the logic behind it is
       in reset, and a ring access is answered not-ready until both halves of
       the bridge are out of reset.
   * - 10
     - A walk starts during a sweep and would hit an unswept walk-cache
       entry of the scope.
     - The hit is taken as a miss and the walk reads memory.
   * - 11
     - A hit that read a swept set still waits in the response queue when
       the sweep ends.
     - It is delivered before the completion record is queued.

7. Clocks and crossings
=======================

The block has two clocks, asynchronous to each other, listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything but the ring node and the ring half of the bridge
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node and the ring half of the bridge

Setup and hold uncertainty are 33 ps and 8 ps on both clocks in both modes.
The only crossings are the four reset synchronizers (each reset into each
domain) and the register bridge. The bridge passes one access at a time with
a request toggle synchronized into ``clk`` and an acknowledge toggle
synchronized into ``ring_clk``, and keeps address and data stable while a
toggle is in flight. Every synchronizer is a ``ptw_sync`` instance of two
stages.

8. Resets
=========

8.1 Reset rules
---------------

The resets ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and
asynchronous at the pins. Each acts synchronously, because no ASAP7 scan flop
has an asynchronous reset, and each is synchronized into both clock domains
by a two-stage synchronizer. A domain is in reset from the first edge of its
clock at which its synchronized reset is sampled high. That edge clears the
domain's registers, so its ready and valid outputs are low from that edge
on, and no port accepts or offers a transfer while the logic behind it is in
reset. Both clocks must run while either reset is low.

The window runs from the fall of the pin to that edge. The windows of each
reset in each domain are listed below, for ``clk`` at 1.111 ns and
``ring_clk`` at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - Logic
     - Synchronized reset asserted
     - Ready and valid outputs low
   * - ``rst_n``
     - core domain
     - at the second ``clk`` edge after the pin falls, or the third when
       the first sample is metastable, at most 3.3 ns
     - from the next edge, at most 4 ``clk`` edges or 4.4 ns after the pin
       falls
   * - ``rst_n``
     - ring half of the bridge
     - at the second or third ``ring_clk`` edge, at most 30 ns
     - the bridge is not ready from the same edge, and the node answers
       status 1 from then on, at most 30 ns after the pin falls
   * - ``ring_rst_n``
     - ring node and ring half of the bridge
     - at the second or third ``ring_clk`` edge, at most 30 ns
     - ``ring_out_frame`` low from the next edge, at most 40 ns after the
       pin falls
   * - ``ring_rst_n``
     - core half of the bridge
     - within 3 ``clk`` cycles of the pin's fall
     - the core half takes no request from the next edge

In the window the domain still runs. A transfer that completes in it, at the
edge that starts the reset included, is lost if it was an input, so the
front end gets no response for a request accepted in it, and no completion
follows a command accepted in it. A response, event or AR sampled in the
window was delivered.

8.2 Core reset alone
--------------------

The effect of ``rst_n`` alone in each domain is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Domain
     - Effect
   * - ``clk``
     - Every register of the core domain is cleared, which includes the
       slot table, replay queue, response queue, event queue, walker,
       invalidation engine, every context register, the counters, CONTROL
       and the core half of the bridge. Accepted requests and commands are
       dropped without a response or a completion, and queued events are
       lost. The core half of the bridge stays in reset for 40 ``clk``
       cycles after both synchronized resets have ended (section 8.4). When
       the core domain leaves reset, the clearing sweep runs for 256 cycles
       with ``fe_req_ready`` and ``inv_cmd_ready`` low.
   * - ``ring_clk``
     - The ring half of the bridge is held in reset, and the ring node
       answers every access to this walker's registers with status 1 (not
       ready), an access that was already waiting on the bridge included.
       A write answered in this way was either performed before the core
       domain entered reset, and then cleared by it, or not performed at
       all. It is never performed after the reset. The ring node itself is
       not reset and keeps forwarding packets.
   * - AXI fabric
     - ``rst_n`` is also the reset of the AXI interface, so the fabric node
       resets with the core and no read is outstanding when the core leaves
       reset. A new walk's ARID can then never collect a beat of a read
       issued before the reset.

After the pin rises, the core half of the bridge is released within
47.8 ns and the ring half between 70 ns and 80 ns, and the node then serves
register accesses again. ``fe_req_ready`` and ``inv_cmd_ready`` rise 259 or
260 ``clk`` cycles after the pin rises, at the end of the clearing sweep.

8.3 Ring reset alone
--------------------

The effect of ``ring_rst_n`` alone in each domain is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Domain
     - Effect
   * - ``ring_clk``
     - The ring node and the ring half of the bridge are cleared. A packet
       passing through the node is cut, and ``ring_out_frame`` is low until
       the reset ends. The walkers behind this node see no packet from the
       master during the reset.
   * - ``clk``
     - The core half of the bridge enters reset within 3 ``clk`` cycles and
       stays in reset for 40 cycles after both synchronized resets have
       ended. An access whose request toggle had already reached the core
       may or may not have been performed, and its response is lost.
       Translation, invalidation, contexts, counters and CONTROL are not
       affected.

8.4 Register bridge after a reset
---------------------------------

Either reset, seen in either domain, holds the half of the bridge in that
domain in reset. Each half then stays in reset for a fixed number of cycles
after both of its synchronized resets have ended, 40 ``clk`` cycles in the
core half and 6 ``ring_clk`` cycles in the ring half. The hold lets the other
half clear its toggle and lets that value pass the synchronizer before the
toggles are compared again, so a held request is never taken as a new one.
The ring node answers not-ready until the ring half is out of reset.

The holds are derived from the timing below, for a reset pulse of any length
from the minimum up.

* The ring half clears its request toggle at most 40 ns after the pin falls,
  and the core half sees the cleared toggle by 43.3 ns.
* The core half is released no earlier than the pulse length plus 45.5 ns
  after the pin falls, which for the minimum pulse of 20 ns is after
  43.3 ns.
* After the pin rises, the ring half is released at least 70 ns later and
  the core half at most 47.8 ns later, so the ring half is always released
  last and finds the core half's toggle already cleared.

The derivation holds for a ``clk`` period from 0.55 ns to 1.6 ns with
``ring_clk`` at 10 ns.

8.5 Minimum lengths
-------------------

Each reset must be held low long enough for both domains to see it and for
every register, pipeline and handshake it clears to take at least one edge in
reset. Two ``ring_clk`` periods give the slower clock one clean sample of
the pin. The minimum lengths are listed below, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - What it covers
   * - ``rst_n``
     - 20 ns (two ``ring_clk`` periods)
     - both synchronizers, the core registers, the ring half of the bridge
       and the AXI fabric node
   * - ``ring_rst_n``
     - 20 ns (two ``ring_clk`` periods)
     - both synchronizers, the ring node and both halves of the bridge

The testbench applies 80 ns resets in normal use and also pulses of 12 ns to
16 ns, which pass but are below the specified minimum.

8.6 First access after a reset
------------------------------

After a core reset, ``fe_req_ready`` and ``inv_cmd_ready`` rise in the cycle
after the clearing sweep ends, and the first request sees an empty TLB and
empty walk caches. Every set looked up in the first cycle after the clear
misses. After either reset, a register access is answered not-ready until
the ring half of the bridge is out of reset, then served normally. After a
ring reset, the node ignores the ring until it sees a cycle with
``ring_in_frame`` low. A packet whose first byte arrives in the cycle after
that one is accepted, and every later packet is forwarded or served
normally.

9. Modes
========

The block has two modes, which set the clocks and ``scan_en`` as below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Mode
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - ``clk`` 1.111 ns, ``ring_clk`` 10 ns
     - normal operation
   * - ``shift``
     - 1
     - both 10 ns
     - scan load and unload

Port budgets apply in both modes. The scan ports take 50% of the shift
period on the clock of the chain they serve.

10. Floorplan
=============

10.1 Outline
------------

The outline is a 3:2 rectangle, wide east to west, sized so that the
standard cells after synthesis and the macros fill 46% of the core. It is
fixed at RTL freeze. The derivation below is the planning derivation, made
with an estimate of 8,000 um2 of standard cells. The frozen outline is
derived in the same way from the synthesized netlist, so its size differs
from the planning size.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - Eight 256x128 macros, 16.72 um x 84.0 um
     - 11,236 um2
     - macro view
   * - One 64x256 macro, 33.25 um x 46.8 um
     - 1,556 um2
     - macro view
   * - Standard cells
     - 8,000 um2
     - planning estimate
   * - Core area, (8,000 + 12,792) / 0.46
     - 45,200 um2
     - derived
   * - Core width, root of 1.5 x 45,200
     - 260.4 um
     - derived
   * - Core height, width / 1.5
     - 173.6 um
     - derived
   * - Area left for standard cells, 45,200 - 12,792
     - 32,408 um2
     - derived
   * - Standard-cell density in that area
     - 25%
     - derived
   * - Core snapped to whole rows (0.27 um) and sites (0.054 um)
     - 260.3 um x 173.6 um
     - derived
   * - Die, with 8 rows (2.16 um) between core and die on each side
     - 264.7 um x 177.9 um
     - derived

The floorplan script computes the outline in the same way from the
synthesized netlist's cell and macro areas. The margin of 8 rows puts the
core corner on both the row grid and the M4 track grid, so the macros' M4
pins land on tracks. The low density is intended. Routing around the macro field is bound by the
wide read buses, so the free area is spent on tracks rather than cells.

The RTL is frozen at 24 walk slots. The outline fixed from the frozen
netlist is given in the table below. The synthesized netlist holds 40,753
cells, and with the macros they fill 46.00% of the core.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Frozen value
   * - Die, width x height
     - 258.93 um x 172.80 um (ratio 1.498)
   * - Die area
     - 44,743 um2
   * - Core area
     - 42,897 um2

10.2 Macro row
--------------

The macros stand in one row flush with the south edge, in data-flow order
from west to east: TLB ways 0 and 1, TLB ways 2 and 3, guest walk cache ways
0 and 1, host walk cache ways 0 and 1, and the line buffer. Each macro stands
with its 84 um side north to south. The two macros of a pair face each other
across a pin channel, the west one mirrored (MY) and the east one unmirrored
(R0). The line buffer is mirrored (MY) so that its pins face a channel
against the east edge. Each macro is placed on the M4 and M5 track grid, with halos of 1 um on
its back and top and none on its pin face. The row budget at the derived
width is given below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Width (um)
     - Source
   * - Eight 256x128 macros, 8 x 16.72
     - 133.8
     - macro view
   * - Line buffer
     - 33.3
     - macro view
   * - Four pair channels, 4 x 16
     - 64.0
     - chosen
   * - Halo of 1 um at the west edge and at both backs of the four
       back-to-back joints
     - 9.0
     - chosen
   * - Line buffer channel, at least 12.3 (256 escapes at 0.048 um)
     - 20.3
     - derived remainder
   * - Total
     - 260.3
     - snapped core width

The line buffer channel keeps 8.0 um beyond its minimum, less the few
nanometres that snapping each macro to the track grid takes. The row without
that channel takes 240.1 um, so the line buffer stays in the row while the
core is at least 252.4 um wide. The stock halo of
10 um on every side would need 347 um and cannot be used, so the halo is
about 1 um on macro backs and none on pin faces. If the frozen width leaves
the line buffer channel under 12.3 um, the line buffer moves into the
north-east corner of the logic band. The floorplan scripts repeat this
budget from the frozen width.

Each pair channel holds that pair's tag compare, payload registers and
write-data drivers, so only hits and short payloads leave it. The line
buffer channel holds the AXI R register and the 256-to-64 entry
select beside the R pins.

10.3 Logic band
---------------

The logic band above the row is 173.6 - 84.0 = 89.6 um tall, 88.6 um above
the macros' 1 um top halo. It holds, from west to
east, the intake, invalidation engine and response queue, then the slot
table and replay queue at the centre, then the walker and checker above the
walk caches, and the AR issue at the east. The event queue and the register
ring sit under their north pins. The 64x256 stands 46.8 um tall, so the
37.2 um above it in the row joins the band.

10.4 Pins
---------

The pins of each interface lie on the edge spans below. Spans are given from
the die's south-west corner, for the derived die of 264.7 um x 177.9 um,
and the counts come from the port list.

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - Interface
     - Edge
     - Pins
     - Span
   * - Front-end request and response, invalidation
     - west
     - 326
     - from 5 um above the macro row to 5 um below the top, about 82 um
   * - AXI AR
     - east, upper half
     - 72
     - from mid-height plus 1 um to 5 um below the top
   * - AXI R
     - east, lower half
     - 266
     - from 5 um to mid-height less 1 um, about 83 um
   * - Event
     - north
     - 130
     - 10% to 44% of the width
   * - ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - north
     - 3
     - 44% to 56% of the width
   * - ``clk``
     - north
     - 1
     - centre, on M5
   * - Ring
     - north
     - 18
     - 56% to 66% of the width
   * - Scan
     - north
     - 35
     - 66% to 95% of the width

The south edge carries no pins. Horizontal pins are on M4 and M6 and
vertical pins on M5. The west edge needs 326 pins in about 82 um, one pin
per 0.25 um, which the two horizontal layers together hold at their minimum
spacing. The R pins need one per 0.31 um.

11. Power grid and IR drop
==========================

Standard-cell rails are on M1 and M2, with straps on M5 to M7 and a
power-only mesh on M8 and M9. Signal routing stays on M1 to M7. The block's
supply pins are its M9 straps. The grid is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Layer
     - Width and pitch
     - Use
   * - M1, M2
     - 0.018 um, every row
     - standard-cell rails
   * - M5
     - 0.120 um, 10.8 um
     - straps over the band
   * - M5
     - 0.120 um, 3.2 um
     - straps over each macro, crossing its M4 supply stripes, five pairs
       over a 256x128 and ten over the line buffer
   * - M6
     - 0.288 um, 10.8 um
     - straps
   * - M7
     - 0.544 um, 21.6 um
     - straps
   * - M8
     - 1.2 um, a VDD and VSS pair every 8.8 um
     - mesh, with a second pair 4.4 um further over the macro row
   * - M9
     - 1.6 um, alternating every 4 um
     - mesh and supply pins, so that each 16 um pad lies over two straps of
       its net

The power density over the macro row is derived below from the IR model's
macro powers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Value
     - Source
   * - Power of the eight 256x128 macros, 8 x 6 mW
     - 48 mW
     - IR model
   * - Area of the four pairs with channels, 4 x 49.44 um x 84 um
     - 16,612 um2
     - derived
   * - Density over the pairs
     - 2.9 W/mm2
     - derived
   * - Die density assumed for planning
     - 1.6 W/mm2
     - planning estimate
   * - Block power at that density, 1.6 x 0.0452 mm2
     - 72 mW
     - derived
   * - Standard-cell share, 72 - 48 - 3
     - 21 mW
     - derived

The row draws 1.8 times the die average, so the M8 and M9 mesh is about
twice as dense over the row as over the band. The standard-cell power is a
planning allowance until the workload run gives the activity.

For IR analysis the SoC's bump array is taken as one VDD and one VSS bump
every 50 um in each direction, each over a 16 um pad. The feed points are the
M9 strap segments under each pad. Over 264.7 um x 177.9 um this gives
between 15 and 24 feed points per rail, depending on where the array falls
on the block. Each 256x128 counts 6 mW and the 64x256 3 mW. Each
rail may drop 2% of the supply. The drop is estimated on the floorplan
before placement and measured on the routed layout. Since the SoC's own
distribution adds its drop to the block's, the 2% is the block's share.

12. Clock tree
==============

The ``clk`` tree runs a trunk from the pin at the centre of the north edge
to the centre of the band, then leaves down into the channels. The macro
clock pins hang on the register tree, with no separate macro tree. The
farthest sinks, in the south-west and south-east corners, lie about 130 um
across and 176 um down from the pin, 306 um in all, so the trunk uses a wide
rule on M6 and M7,
and registers in the channels sit near the channel mouths. The targets are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Limit
     - Corner
   * - Insertion delay, macro clock pins included
     - 350 ps
     - slow
   * - Skew, macro clock pins included
     - 80 ps
     - slow

Port registers sit at the mean arrival of the tree, because port budgets
count from it. The ``ring_clk`` tree is local to the ring node and the ring
half of the bridge under the north pins. LVT is the base flavour for
registers and clock buffers. SLVT may be used on critical paths up to 25% of
cells, and RVT is free for recovery.

13. Scan
========

Every register is a scan flop of the ``SDFH`` family, which has only a QN
output, so the data inverts at every flop of a chain. The core domain has
16 chains and the ring domain one, stitched after a first placement by
location. No chain mixes clocks, and no chain ends on the first stage of a
synchronizer. Every clock gate is an ``ICGx`` cell with SE on ``scan_en``.
The scan ports are declared in the RTL with ``scan_out`` tied low, and the
flop swap and the stitch are scripted stages on the database.

Each core chain holds 709 or 710 flops and the ring chain 212, so one load
of the core chains takes about 7.1 us at the 10 ns shift clock.

14. ECO provisions
==================

14.1 Base provisions
--------------------

The base design carries the provisions below so that each ECO stays within
300 added or moved cells.

* Each slot's region match (GVA[47:21], PASID, DID) and page match
  (GVA[20:12]) are computed apart at L2 and registered, together with the
  direct compare against the allocating lookup (``ahead_region_q`` and
  ``ahead_page_q``). At L3 they are combined per slot and kept through
  synthesis as the nets ``slot_region_match`` and ``slot_page_match`` of the
  slot table, and the exact match is their AND.
* Each slot has a signal that is high once its guest walk has passed level 2,
  kept as the net ``slot_guest_past_level2_net``.
* The merge index comes from an exact-first priority encoder over the exact
  matches, built as a tree of logarithmic depth. ECO 1 adds the region
  matches behind them, so an exact match still wins when several slots
  match one region.
* Spare gates sit near the slot table and near each SRAM write-enable driver,
  with placement room left around them.

The base carries no part of ECO 2. New flops join existing clock leaves and
scan chains. Both ECO revisions start from the base independently.

14.2 ECO 1, merge by 2 MB region
--------------------------------

A miss that matches a slot's GVA to the same 2 MB region, with the same PASID
and DID, attaches to that slot once the slot's guest walk has passed level 2,
instead of starting a walk. An exact match still wins over a region match.
The attached request is replayed when the slot is released, misses because
its page differs, and starts its own walk, which usually hits the guest walk
cache and reads only the level-1 guest entry and the final host translation.
Its fault, if any, is therefore reported after the first walk has finished,
not in the order of arrival. The change is the region-qualified merge
compare, about 80 cells.

The region match is the one of section 3.2, made at L2 against the live
slots and the allocating lookup. A slot's guest walk has passed level 2 from
the walker step that gets a guest walk-cache hit, checks a guest level-2
entry that points to a table, or finds a guest leaf at level 3 or 2, until
the slot is allocated again. A walk with the guest stage disabled never
passes level 2, and neither does the walk allocated by the lookup one stage
ahead, so the region match through ``ahead_region_q`` never attaches. At L3
the merge index is the lowest exact match if there is one, otherwise the
lowest region match of a slot past level 2.

Only a lookup from the front end attaches by region. A replay attaches only
to a slot of its own page, so an attached request waits on one walk at most
and then starts its own walk, as stated above. Without this rule a replay
could attach again to another walk of the region that has passed level 2
meanwhile, and a request could wait on several walks in turn. The rule takes
one more input into the slot table, the replay flag of the lookup at L3.

The order at the ports follows from the replay. The attached request's
response is sampled after the response of the first requester of the slot it
waited on, and its fault record, if its own walk faults, follows that
response and the slot's own fault record. Every faulting walk still gives
one fault record, so the number of records does not change. An attached
request holds no slot while it waits. Once the slot is released its replay
may wait for a response credit, and the busy slot count in STATUS can then
read 0 before its walk has started.

The merge logic alone, from the registered region and page matches and the
level signals to the merge index and the merge decision, was synthesized at
the slow corner for the base and for this revision. It has 68 cells in the
base and 145 with ECO 1. The revision keeps the base's exact-match encoder
and adds a second priority encoder over the region matches, whose index is
taken when no slot matches exactly.

14.3 ECO 2, no fill after invalidation
--------------------------------------

Each slot gets a no-fill flag, set when an invalidation is accepted while the
slot is in flight or in the same cycle as its allocation. A flagged walk
still returns its translation to its first requester, but its write enables
to the TLB and both walk caches are held low. Requests attached to it are
replayed, miss and walk again. The completion record is held until no
flagged slot remains. The response of a flagged walk is added to the marked
responses, so the record also waits until it has been delivered
(section 15.4). After a completion no walk that started before the
command can fill a stale translation, so software need not drain walks. The
change adds one flop per slot and about 40 gates on the write-enable paths.

15. Protocol models
===================

15.1 Models
-----------

The merge and replay rules and the invalidation ordering were model-checked
in Murphi before the slot table, replay queue and invalidation logic was
written. The message model covers requests, slots, the replay queue, AXI
reads by ID, TLB and walk-cache fills and invalidations, and treats every
message that a state does not expect as an error. The pipeline model covers
L1 to L3 cycle by cycle, with the slot table, the replay queue, the response
credits and the TLB port, and holds only the stalls and bypasses that
section 3 states. Each model is set at the smallest size at which requests
collide, listed below. ``make model`` runs the message model, its ECO 1
configuration and the pipeline model, outside the continuous integration
runs. The times are the verifiers' own, from one ``make model`` with
``MODEL_THREADS=4`` (the make file's default is 8 threads), except the ECO 2
run.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Model
     - Size
     - States
     - Run time
   * - Message
     - 3 requests, 2 slots, 3 pages in one TLB set of 2 ways and one 2 MB
       region, 2 replay entries, 2 credits, 2 AXI IDs, an event queue of 1
     - 6,079,430
     - 196 s
   * - Message, ECO 1
     - as above, with the region merge of section 14.2
     - 7,128,946
     - 244 s
   * - Message, ECO 2
     - as above, with the no-fill flag of section 14.3
     - 18,483,178
     - 831 s, run by hand
   * - Pipeline
     - 2 slots, 3 pages, 2 ways, 2 replay entries, 6 credits, sweeps of 2
       clears
     - 672,660
     - 24 s

The ECO 1 run is the message model with its switch ``REGION_ATTACH`` set,
which ``model/model.mk`` writes into a copy under ``build/model``. The ECO 2
run exceeds five minutes, so ``make model`` leaves it out, and it is made by
hand with the switch ``NO_FILL_FLAG``. All four runs pass.

15.2 Properties
---------------

The properties that the models check are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Property
   * - Ownership
     - One walk per page. No walk of a page that the TLB holds. One first
       requester per slot. One read outstanding per AXI ID.
   * - Data
     - No page in two ways of the TLB or of a walk cache. No stale
       translation survives a completion whose scope covers it.
   * - Order
     - The completion record follows every marked response.
   * - Progress
     - No deadlock, and every state can reach a state in which every
       request is answered.
   * - Pipeline
     - Credits balance, the replay queue always has room for the lookups in
       flight, an accepted request owns L1 in the next cycle, every hit
       accepted with ``fe_rsp_ready`` high is sampled within 5 cycles, one
       walk per page and no page in two ways.

15.3 Modelling decisions
------------------------

The models rest on the choices below.

* Two ways are the fewest in which one page can be held twice, and three
  pages in one set force a replacement. All pages lie in one 2 MB region, so
  the ECO 1 switch can attach by region.
* Under the ECO 1 switch a lookup carries whether it is a replay, since only
  a lookup from the front end attaches by region. The field is left
  undefined without the switch, so the base run keeps its state count.
* A walk is at most one table read and the leaf read, with each read carried
  by its AXI ID. This is enough for beats of different walks to meet and for
  a walk to be in flight across a table change.
* A change of the page tables is one event, at most one outstanding, that
  marks every cached and in-flight translation stale. The data property is
  that no stale translation is delivered or kept after a completion that
  covers it.
* The message model holds at most two TLB port users between L1 and L3, and
  two credits, since it checks messages and not latency. The pipeline model
  uses the design's 6 credits, because the 5-cycle bound depends on the
  count.
* Fields that a state does not use are left undefined, so that equal states
  are not counted twice.
* Progress is checked as reachability, not under fairness.

With the rule that a slot stays matchable until its write passes L3, the
models pass even without the fill probe and the hold-off of other fills.
Both are kept, because the probe also lets the fill choose an invalid way
before a victim (section 3.2).

15.4 Counterexamples
--------------------

The counterexamples found against the rules as first written, the rule that
fixed each and the test that now reaches each case are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - No.
     - Counterexample
     - Rule that fixed it
     - Test
   * - 1
     - With the responses marked at acceptance, a lookup accepted during the
       sweep reads a set before its clear, and its stale hit is delivered
       after the completion record.
     - Responses are marked in the cycle after the TLB sweep's last clear
       (section 5).
     - ``+test=invalidate``
   * - 2
     - A slot released at its fill write lets a lookup that read the set
       before the write miss at L3 and start a second walk of the page.
     - The slot stays matchable until its write has passed L3
       (section 3.2).
     - ``+test=fill_race``
   * - 3
     - Continuing case 2 without a probe, both walks fill the page into two
       ways of the set.
     - As case 2, with the probe kept as well.
     - ``+test=fill_race``
   * - 4
     - With 7 credits, a hit accepted right after a stall is sampled at
       edge 6.
     - The response queue has 6 entries and 6 credits (section 3.1).
     - the 5-cycle assertion in every run
   * - 5
     - Under ECO 2, the response of a flagged walk is delivered after the
       completion record.
     - That response is added to the marked responses, and the record
       waits until no flagged slot remains (section 14.3).
     - ECO 2 bench, not yet run
   * - 6
     - In the base, when software does not drain walks, a walk in flight at
       acceptance fills an old translation after the completion record.
     - None. The outcome is specified, and software drains walks
       (section 5).
     - ``+test=invalidate``

15.5 What the models leave out
------------------------------

The models leave out the parts below, which the testbench covers instead.

* They hold one TLB set and one domain, and invalidate by domain scope only.
* The message model has one address space and one region, and a walk passes
  level 2 with its table read. The PASID, DID and level conditions of the
  region merge, the exact-first choice among several slots and the rule that
  a request waits on one region walk at most are covered by the region tests
  of the testbench.
* They have no resets and no contexts, and a walk fault is one generic fault.
* A walk is at most one table read and the leaf read, and only one table
  change is outstanding at a time.
* Progress is reachability, not progress under fairness.
* The pipeline model has an abstract walker and no walk caches, and its
  sweep uses only the TLB port.
* Throughput is not a model property. It was checked in a separate run by
  hand, with 1 slot, 5 replay entries and 6 credits, which showed 12
  acceptances in a row.
