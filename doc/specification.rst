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

The block has two speed grades. The figures of sections 1 to 15 are those of
the 900 MHz grade, which is released as a base revision and two ECO
revisions. The 1000 MHz grade, ``djembe_ptw_g1000``, has the base revision's
function in the same outline and pins, and section 16 gives its targets.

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
an invalidation sweep) and the front end. When another source wins the next
cycle, ``fe_req_ready`` is low for the current cycle, so a request accepted
at an edge always owns L1 in the following cycle and a hit is never delayed
inside the pipeline. The grant follows the rules below.

* During the clearing sweep after a core reset, L1 belongs to the sweep
  alone.
* Otherwise the four sources are served in round-robin order (fill, replay,
  sweep, front end), searching from the source after the last winner among
  the sources that want L1. The winner is chosen from registers alone.
* A winner whose pass makes a response must then pass the credit test
  below. A winner that fails it puts no pass into L1 in that cycle, and the
  turn moves past it all the same.
* The front end takes its turn whether or not a request is presented. A turn
  given to an idle front end leaves L1 unused in that cycle.

The sources want L1 under the conditions listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Source
     - Wants L1
     - Takes a credit
   * - Fill probe
     - always
     - no
   * - Fill write
     - except while the invalidation sweep is between its read and its
       write of the fill's set (section 5)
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
     - while the replay queue has room for another lookup
     - yes

The pipeline uses credits so that no stage ever stalls. The response queue
has one credit per entry, 6 in all. A pass that makes a response (front-end
request, replay, fill write or fault pass) takes one credit when it is
granted, one cycle before it uses L1. A lookup that misses returns its
credit at L3, and a front-end grant that is not used returns its credit at
once. A sampled response returns its credit too.

The credit test counts the credits held at the start of the cycle and
those returned at the granting edge (by a sampled response, a miss
at L3 or an unused front-end grant), so that six credits carry one lookup
per cycle. The port inputs (``fe_rsp_ready`` and ``fe_req_valid``) decide
only whether the winner passes its test. The first fill (write or fault
pass) or replay that wins and fails the test is owed the next credit
(``owed_q`` names it). Until it has had its pass, or no longer waits, no
other source takes a credit, and a winner that may not take one fails its
test. A fill write held by the sweep does not count as waiting, and a
replay waits while any replay-queue entry can replay.

While ``fe_rsp_ready`` stays high and no credit is owed, every winner passes
the test. A response then leaves at every edge, or else the response queue
is empty and the at most five passes between grant and L4 leave a credit
free. A waiting source therefore owns L1 within four cycles of wanting it,
and the front end loses only the cycles given to the others and keeps at
least one cycle in four. When credits return one at a time, the owed source
takes the first credit returned, within four cycles of its return. The
other of fill and replay can lose one more credit to the front end before
its own turn and is then owed the next, so each waiting fill write, fault
pass or replay owns L1 within four cycles of the third credit returned after
it wanted L1.

A front-end request is admitted to L1 only when the replay queue (16
entries) has room for it, counting the lookups between grant and L3, since
each of them can miss and park. A replay needs no such room, because its own
entry is freed at its grant. ``fe_req_ready`` is therefore low while the
front end finds no credit (counting the returns at the same edge) or a
credit is owed to a fill or replay, while no replay-queue entry is free, and
in cycles won by another source.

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

In revision ``eco1`` the same encoder takes a merge vector in place of the
exact matches. A slot's bit is set by its exact match, or by a region match
with a walk that a miss from the front end may join (section 14.2). Region
bits are set only when no slot matches exactly, so an exact match always
wins, and among region matches the lowest slot is taken. When the vector is
empty the index is 0, as in the base, and a parked request waits on any free
slot.

Only one lookup reaches L3 per cycle. A slot allocated at L3 is not yet in
the L2 comparison of the lookup one stage behind, so that lookup is compared
with the allocating lookup directly at L2. Its region and page results are
registered per slot (``ahead_region_q`` and ``ahead_page_q``) and combined
with the slot compare at L3. Two misses to one page therefore never start two
walks, however closely they follow each other. In the base revision, misses
to distinct pages that follow each other back to back never park while a
slot is free. In revision ``eco1`` such a miss may park on a walk of its
2 MB region while a slot is free (section 14.2).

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
is one, otherwise the lowest invalid way, otherwise the way named by one
two-bit replacement counter for the whole TLB, which advances at every fill
write in any set. Between the probe and the write no other fill can use L1,
and an invalidation sweep only clears ways, so no set ever holds one page in
two ways. Because an invalid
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
free. A request waiting for a free slot has no priority over newer misses,
so its wait has no fixed bound.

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
Lookup results and returned entries take the cycle first. Issue steps rotate
over the slots that have one, starting from the slot after the last issue.
A miss has no latency bound beyond what follows from this order and the
memory latency.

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
     - bits 51:40 set, PS at level 4, a 2 MB leaf with a bit of 20:13 set,
       a 1 GB leaf with a bit of 29:13 set, or GVA[47:40] not zero with the
       guest stage disabled
   * - 5
     - host entry format fault
     - as status 4, in a host entry
   * - 6
     - bus error
     - the beat holding the entry returned RRESP other than OKAY
   * - 7
     - no context
     - no valid context matches the DID and PASID

Bit 12 of a large leaf is PAT and is ignored in both stages, so the
alignment check of a 2 MB leaf covers bits 20:13 and that of a 1 GB leaf
bits 29:13.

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
otherwise the way named by the cache's one-bit replacement counter, one
for the whole cache, which toggles at every fill. A walk cache takes one
fill at a time and drops a fill that arrives while another is open, so of
two fills that meet, the first is kept. A dropped fill is safe and costs
only a later miss. Its single port serves, in order of priority, the
clearing sweep, the walker's lookup, the invalidation sweep and the fill.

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

The sweep's write clears the ways that its read found, so no fill may write
the set in between. A TLB fill write does not want L1 from the grant of the
sweep's read of the fill's set until the grant of the sweep's write of that
set, or until the read has reached L3 and found no entry of the scope. A
walk-cache sweep checks the ways it has read in the cycle after the read,
and a fill write does not take that cache's port in the check cycle when the
sweep's set is the fill's set. The sweep's write, which has priority over
the fill, then comes first. A fill into the set being swept is therefore
written after the sweep has finished with the set, and its entry stays.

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
     - L1 is granted in round-robin order, and a winner that lacks a
       response credit loses its turn. The first fill write, fault pass or
       replay that lost its turn gets the next credit before every other
       source. Each waiting source owns L1 within the bounds of section
       3.1. During the
       clearing sweep after a core reset the sweep owns L1 alone.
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
       them. Under ECO 1 a finished walk takes no region attach, so misses
       to other pages of its region that arrive after it has faulted walk
       on their own and, unless they fault too, are answered while
       ``evt_ready`` is low. Requests that attached by region before it
       finished, at most 8, wait for its release.
   * - 8
     - An invalidation arrives while walks are in flight.
     - Base: those walks may fill stale translations after completion
       (section 5). ECO 2: they write nothing into the TLB after the
       command's acceptance or into the walk caches after the next edge, and
       completion waits for them.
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
   * - 12
     - Under ECO 1, misses to many pages of one 2 MB region arrive back to
       back while a walk of the region is past guest level 2.
     - A miss attaches by region only while one of the replay queue's
       entries 0 to 7 is free. Every waiter takes the lowest free entry, so
       region waiters hold only entries 0 to 7, and entries 8 to 15 stay for
       other misses. The other misses allocate slots and walk, or park for a
       free slot, as in the base. A replay never attaches by region, so a
       request waits on one region walk at most.
   * - 13
     - Under ECO 1, a miss of the region of a walk whose guest walk ended in
       a 2 MB or 1 GB leaf.
     - The walk never counts as past level 2, so the miss starts its own
       walk at once. Waiting would save no read, because such a walk leaves
       no guest walk-cache entry for the region.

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

The outline is a 3:2 rectangle, wide east to west, fixed at RTL freeze. The
floorplan script sizes it from the synthesized netlist so that the standard
cells and the macros fill 46% of the core. The die has the 3:2 ratio, eight
rows lie between core and die on every side, and the core is rounded to
whole rows (0.27 um) and sites (0.054 um). The frozen netlist, with 24 walk
slots, holds 40,762 cells, which are 40,753 standard cells and the nine
macros. The derivation from it is given below.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Quantity
     - Value
     - Source
   * - Standard cells, 40,753
     - 6,940.0 um2
     - cell views
   * - Eight 256x128 macros, 8 x 16.72 um x 84.0 um
     - 11,235.8 um2
     - macro view
   * - One 64x256 macro, 33.25 um x 46.8 um
     - 1,556.1 um2
     - macro view
   * - Core area, (6,940.0 + 12,791.9) / 0.46
     - 42,895.5 um2
     - derived
   * - Margin, 8 rows of 0.27 um
     - 2.16 um
     - chosen
   * - Die height H, from (1.5 H - 4.32)(H - 4.32) = 42,895.5
     - 172.71 um
     - derived
   * - Core height, (172.71 - 4.32) / 0.27 = 623.7, rounded to 624 rows
     - 168.48 um
     - derived
   * - Core width, 42,895.5 / 168.48 / 0.054 = 4,714.9, rounded to 4,715
       sites
     - 254.61 um
     - derived
   * - Core, 254.61 um x 168.48 um
     - 42,897 um2
     - derived
   * - Die, 258.93 um x 172.80 um (ratio 1.498)
     - 44,743 um2
     - derived
   * - Utilization, 19,731.9 / 42,896.7
     - 46.00%
     - derived
   * - Row area left by the macros, halos and cut rows
     - 29,033 um2
     - floorplan database
   * - Standard-cell density in those rows, 6,940 / 29,033
     - 24%
     - derived

The margin of 8 rows puts the core corner on both the row grid and the M4
track grid (0.048 um), so the macros' M4 pins land on tracks. The low density
is intended. Routing around the macro field is bound by the wide read buses,
so the free area is spent on tracks rather than cells.

10.2 Macro row
--------------

The macros stand in one row flush with the south edge of the core, in
data-flow order from west to east: TLB ways 0 and 1, TLB ways 2 and 3, guest
walk cache ways 0 and 1, host walk cache ways 0 and 1, and the line buffer.
Each macro stands with its 84 um side north to south. The two macros of a
pair face each other across a pin channel, the west one mirrored (MY) and the
east one unmirrored (R0). The line buffer is mirrored (MY) so that its pins
face a channel against the east edge. Each macro has halos of 1 um on its
back and top and none on its pin face.

A macro's west edge is snapped up to a grid of 0.432 um from the core
corner. That step is a multiple of both the M5 track pitch (0.048 um) and the
site width (0.054 um), so rows and their rails end at a macro edge. The row
budget at the frozen core width is given below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Width (um)
     - Source
   * - Eight 256x128 macros, 8 x 16.72
     - 133.760
     - macro view
   * - Line buffer
     - 33.250
     - macro view
   * - Four pair channels of 16.0 um, each snapped to 16.112
     - 64.448
     - chosen
   * - Halo of 1 um at the west edge, snapped to 1.296
     - 1.296
     - chosen
   * - Four back-to-back joints of two 1 um halos, each snapped to 2.288
     - 9.152
     - chosen
   * - Row, from the core's west edge to the line buffer's east edge
     - 241.906
     - derived
   * - Line buffer channel, 254.610 - 241.906
     - 12.704
     - derived remainder
   * - Total
     - 254.610
     - frozen core width

The line buffer stays in the row while its channel is at least 12.0 um,
which holds for a core of 253.9 um or more. The frozen channel of 12.70 um
holds 264 M5 tracks, one for each of the 256 read data pins that leave the
macro's lower 12.3 um, with 8 to spare. With a narrower channel the line
buffer would move, unmirrored, into the north-east corner of the logic band
with its pins facing west. The compact derivative places it otherwise
(section 17.4). The stock halo of 10 um on every side would need 347 um
(167.0 um of macros and 9 x 20 um of halos) and cannot be used.

Rows stop one site short of each pin face and 1 um above the macros. Row
pieces narrower than 11 um, in the joints and at the west edge, are dropped,
and the back halos that face open rows are cut out of them. Tap cells are
placed at 20 um in a checkerboard and at both ends of every row.

Each pair channel holds that pair's tag compare, payload registers and
write-data drivers, so only hits and short payloads leave it. The line
buffer channel holds the AXI R register and the 256-to-64 entry select beside
the R pins.

10.3 Logic band
---------------

The logic band above the row is 168.48 - 84.0 = 84.48 um tall, 83.48 um
above the macros' 1 um top halo. It holds, from west to east, the intake,
invalidation engine and response queue, then the slot table and replay queue
at the centre, then the walker and checker above the walk caches, and the AR
request stage at the east. The event queue and the register ring sit under
their north pins. The 64x256 stands 46.8 um tall, so the 37.2 um above it in
the row joins the band.

10.4 Pins
---------

The pins of each interface lie on the edge spans below. Spans are measured
from the die's south-west corner, on the die of 258.93 um x 172.80 um. The
macro row ends 86.16 um above the die's south edge, and the die's mid-height
is 86.40 um. The counts come from the port list.

.. list-table::
   :header-rows: 1
   :widths: 30 14 8 48

   * - Interface
     - Edge
     - Pins
     - Span
   * - Front-end request and response, invalidation
     - west
     - 326
     - 91.16 um to 167.80 um (76.6 um), from 5 um above the macro row to
       5 um below the top
   * - AXI AR
     - east
     - 72
     - 87.40 um to 167.80 um (80.4 um), from mid-height plus 1 um to 5 um
       below the top
   * - AXI R
     - east
     - 266
     - 5.00 um to 85.40 um (80.4 um), from 5 um to mid-height less 1 um
   * - Event
     - north
     - 130
     - 25.89 um to 113.93 um, 10% to 44% of the width
   * - ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - north
     - 3
     - 113.93 um to 145.00 um, 44% to 56% of the width
   * - ``clk``
     - north
     - 1
     - 129.47 um, the centre, on M5
   * - Ring
     - north
     - 18
     - 145.00 um to 170.89 um, 56% to 66% of the width
   * - Scan
     - north
     - 35
     - 170.89 um to 245.98 um, 66% to 95% of the width

The south edge carries no pins. Horizontal pins are on M4 and M6 and
vertical pins on M5, at least two tracks apart (0.096 um on M4 and M5,
0.128 um on M6). The west edge needs one pin per 0.235 um, and its span
offers about 800 places on M4 and 600 on M6. The R pins need one per
0.30 um.

10.5 Placement and routing
--------------------------

Global placement is timing-driven, with a target density of 0.60 and one site
of padding on each side of every cell. The standard cells fill about a
quarter of the row area (section 10.1), so they spread well under full rows,
which leaves the router room around the channel mouths. Every switching port
gets a buffer, so that each port sees one known driver or load, and the clock
ports are left to the tree. After the scan chains and the spare gates are
added, slew, load and fanout are repaired, which also gives ``scan_en`` its
buffer tree, and the cells are legalized. The final layout holds
49,016 standard cells of 8,718.7 um2 in run r07, fill, decap and taps
excluded.

Signal and clock nets are routed on M2 to M7. M1 carries only cell pins and
rails, and M8 and M9 carry the supply mesh. The global router keeps back part
of each layer's capacity for cell pins, rails and the grid's via stacks, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layer
     - Capacity kept back
   * - M2
     - 50%
   * - M3
     - 30%
   * - M4 to M7
     - 20%

Gaps left in the rows after routing take decap cells, largest first from
``DECAPx10`` down to ``DECAPx1``, and then fillers.

11. Power grid and IR drop
==========================

Standard-cell rails are on M1 and M2, with straps on M5 to M7 and a
power-only mesh on M8 and M9. The block's supply pins are its M9 straps. The
grid is listed below. Pitches are those of one net. The VDD and VSS straps
of a layer alternate at half the pitch, except on M8, where they form pairs.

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
     - 0.120 um, 5.4 um
     - straps outside the macros
   * - M5
     - 0.120 um, 3.2 um
     - straps over each macro, crossing its M4 supply stripes, five pairs
       over a 256x128 and ten over the line buffer
   * - M6
     - 0.288 um, 10.8 um
     - straps
   * - M7
     - 0.544 um, 10.8 um
     - straps, set off by 2.7 um from those of M6
   * - M8
     - 1.2 um, 8.8 um
     - mesh, a VDD and VSS pair 1.0 um apart every 8.8 um over the whole
       core
   * - M9
     - 1.6 um, 8.0 um
     - mesh and supply pins, VDD and VSS alternating every 4 um, so that each
       16 um pad lies over two straps of its net

The M5 straps cross the 18 nm rails every 5.4 um for each net, because the
rails are the largest resistance between a cell and the grid. At 10.8 um a
strong clock buffer at a row end beside a macro dropped 2.27% of VDD in run
r06. The M7 straps repeat at the pitch of M6, so that every 16.72 um wide
256x128 has at least one M7 strap of each net over it to carry its current
up to the mesh. At twice that pitch (21.6 um), the VSS drop over the macro
row read 2.29% in run r04. The M6 to M7 and M8 to M9 via arrays use cut
pitches of 0.078 um and 0.114 um, wider than the generated default, to keep
the kit's cut spacing.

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
   * - Area of the four pairs with their channels, 4 x 49.55 um x 84 um
     - 16,649 um2
     - derived
   * - Density over the pairs, 48 mW / 16,649 um2
     - 2.9 W/mm2
     - derived
   * - Die density assumed for planning
     - 1.6 W/mm2
     - planning estimate
   * - Block power at that density, 1.6 x 0.0447 mm2
     - 72 mW
     - derived
   * - Standard-cell share, 72 - 48 - 3
     - 21 mW
     - derived

The row draws 1.8 times the die average, which the M7 straps over each macro
carry up to a mesh of uniform density. The standard-cell power is a planning
allowance until the workload run gives the activity.

For IR analysis the SoC's bump array is taken as one VDD and one VSS bump
every 50 um in each direction, each over a 16 um pad. The VDD array starts
12.5 um from the die's south-west corner in both directions, and the VSS
array is set off from it by half a pitch (37.5 um). A bump feeds the block
through each M9 strap of its net under its pad, at the pad's middle and 6 um
to either side along the strap. On the die of 258.93 um x 172.80 um, 5 x 4 =
20 VDD bumps and 5 x 3 = 15 VSS bumps fall on the block, each over two straps,
which gives 120 VDD and 90 VSS feed points. Each 256x128 counts 6 mW and the
64x256 3 mW. The sign-off run adds these figures to each macro's own power on
the workload (about 2.56 mW), so its IR analysis draws 74.0 mW in the macros
and 83.8 mW in all for the base. Each rail may drop 2% of the supply, and the drop is measured on
the routed layout by the sign-off run (1.28% for VDD and 1.85% for VSS in
run r07). Since the SoC's own distribution adds its drop to the
block's, the 2% is the block's share.

The grid freezes with the base, so the base keeps a margin for the two
revisions. In run r07 the VSS drop is worst at the west TLB way's supply
pins (1.85%, 0.15 points below the limit) and the VDD drop at a clock buffer
in the line buffer's corner (1.28%). Each revision adds under 0.1 mW (eco1
3 flops and about 60 gates, eco2 24 flops and about 60 gates, at 0.2 uW a gate and
1.1 uW a flop on the workload), 0.1% of the block's 83.8 mW, at the slot
table and the write-enable drivers, away from both worst points. The margin
for both revisions is therefore 0.15 points (1.1 mV) on VSS, and each
revision's drop is measured by its own sign-off run.

12. Clock tree
==============

12.1 Tree
---------

The ``clk`` tree is built from the pin at the centre of the north edge over
the registers of the whole core. The farthest row sites, at the south end of
the line buffer channel, lie 127 um across and 171 um down from the pin,
about 298 um in all. The first two levels below the root buffer therefore
take a wide rule, with twice the width on M6 and M7 and twice the spacing on
M2 to M7, which keeps the trunk's delay and coupling low. The ``ring_clk``
tree is local to the ring node and the ring half of the bridge under the
north pins, and its first two levels take the same rule. The tree builder
works with the settings below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Clock buffers
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, LVT
   * - Root buffer
     - ``BUFx16f``, LVT
   * - Skew bound
     - 40 ps
   * - Slew target, slow corner
     - 45 ps
   * - Leaf clusters
     - at most 24 sinks within 30 um
   * - Wide rule
     - first two levels below the root buffer

The skew bound is half the target, so that the builder does not spend skew
on timing. The clock buffers are LVT. The registers keep the flavour that
synthesis chose, mostly RVT, and SLVT may take at most 25% of cells.

12.2 Macro clocks
-----------------

The macro clock pins leave the clock net while the tree is built, because the
builder would otherwise give the SRAMs a tree of their own, balanced against
the registers only coarsely. Afterwards each macro joins the net one level
above the register leaf nearest its clock pin, among the ungated leaves of
its own clock. A macro is therefore clocked one tree buffer, about 20 ps,
ahead of the registers around it. Its inputs need 50 ps of hold in the macro
view, while its address, data and read paths have setup slack to spare, so
the earlier edge trades setup slack for hold buffers. A macro's clock pin
loads 25 fF in both macro views, as much as about 52 scan-flop clock pins
(``SDFHx1`` loads 0.48 fF at the typical corner), so no two macros share a
leaf or the net above one. Long clock wires then get a buffer.

On that net the macro's 25 fF falls on a driver that the builder sized for
tree buffers alone, and the transition there exceeds the clock-path limit.
The compact derivative therefore drives each macro clock pin from a driver
of its own (section 12.5), and the base and the 1000 MHz grade get one from
the clock repair of their routed layout (section 12.6).

12.3 Targets
------------

The targets and the results of the sign-off run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Quantity
     - Limit
     - Corner
     - Measured
   * - Insertion delay, macro clock pins included
     - 350 ps
     - slow
     - 264.9 ps at the latest sink, 226 ps mean (run r32, after the clock
       repair; 285.9 ps and 227 ps in run r07)
   * - Skew, macro clock pins included
     - 80 ps
     - slow
     - 57.4 ps (run r32, own check; sign-off 44.0 ps; 70.0 ps in run r07)

The builder's bound of 40 ps and the macros' advance of one buffer leave
about 20 ps of the skew target for routing. Port registers sit at the mean
arrival of the tree, because port budgets count from it.

12.4 Timing repair behind the tree
----------------------------------

Setup and hold are repaired three times after the tree, at the slow corner
for setup and at both corners for hold. The functional mode is timed with
``scan_en`` left free, so that shift paths through the scan inputs are also
repaired. Each hold repair buffers only the ends under its margin and
leaves the ends that meet it alone. The hold margins are small, because
margin adds buffers on many scan inputs whose hold is judged again on
extracted wires after routing. The margins of each step are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Step
     - Wires
     - Setup margin
     - Hold margin
   * - After the clock tree
     - placement estimate
     - 10 ps
     - 5 ps
   * - After global routing
     - global-route estimate
     - 5 ps
     - 5 ps
   * - After detailed routing
     - extracted
     - none
     - 5 ps

The delay cells ``HB1xp67`` to ``HB4xp67`` fall under the small-cell pattern
kept out of synthesis and placement. Each hold repair frees them for its
own run alone, because one of them gives the hold delay of three or four
buffers in less area, and bars them again after it, so that no setup
repair, slew repair or sizing step can choose one as a port buffer or a
logic cell. The hold buffers added after detailed routing are routed in
place.

The margins cover the gap between each stage's hold and the sign-off's at
FF. On the layouts of release 1.6 the stages that hand hold on to the
release read it at most 3.2 ps looser than the sign-off on scan links,
1.4 ps on port inputs, 2.6 ps on other register inputs and 4.1 ps on the
macro inputs (run r30), inside 5 ps and the 10 ps of section 12.6. The
estimates after the tree and after global routing read up to 8.5 ps looser,
and their ends are judged again on extracted wires.

The repair after detailed routing places and routes its buffers after its
hold call, so the stage ends with a check that reloads its saved database in a
run of its own: the layout is extracted, the ends under 5 ps are buffered with
every other cell held, the buffers are placed and routed, and the layout is
extracted again, at most three times. The stage fails where an end stays
under the margin. The repair stages also hold the RTL's kept nets of the
slot table (section 14.1) by ``dont_touch``, since setup repair may fold a
net into a complex gate. The rebuilt base of run r31 holds 919 hold buffers
(1,560 in release 1.6). Its worst setup slack is +53.4 ps at the slow
corner and its worst hold slack +2.9 ps at the fast corner.

12.5 Clock-path transition limit
--------------------------------

One transition limit holds at every pin of the clock network of ``clk`` and
``ring_clk``, at the slow, fast and typical corners and in both modes. It
covers the clock ports, the inputs and outputs of tree buffers and clock
gates, any clock mux, and the clock pins of registers and macros. The limit
is derived from the plan of the tree, not from measured layouts, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Value
     - Basis
   * - Tree builder's target
     - 45 ps
     - slow corner, on the builder's M5 wire estimate (section 12.1)
   * - Routed leaf wire
     - 10 ps
     - allowance, derived below
   * - Clock-path transition limit
     - 55 ps
     - every corner and mode

A leaf cluster spans at most 30 um and carries at most 24 register clock
pins of about 0.47 fF, 11.3 fF in all. The builder estimates clock wire on
M5 at 19.3 ohm/um and 0.172 fF/um, while a leaf may be routed on any layer
from M2 up, and M2 is the worst at 46.2 ohm/um and 0.185 fF/um. With the
pins spread along 30 um of wire, the Elmore delay to the far sink is
0.58 kohm x 8.2 fF = 4.8 ps on the estimate and 1.39 kohm x 8.4 fF = 11.7 ps
on M2. Taking the
wire's own 10% to 90% transition as 2.2 times that delay and adding it in
quadrature to a 45 ps ramp gives 46.2 ps and 51.8 ps at the far sink. The
routed leaf thus adds about 6 ps to the estimate, and the 10 ps allowance
covers that with room for detours. It is an allowance, not a bound.

Each SRAM clock pin loads 25 fF in the macro views, which are typical only,
so the load is the same at every corner. The rise transitions of
the LVT clock buffers at that pin are listed below, at the slow corner with
a 40 ps input transition, for a net of the macro's own (25 fF and about
5 fF of wire) and for a net shared with tree buffers (about 10 fF more).
They are interpolated from the rise transition tables of the kit's LVT SS
Liberty, where ``BUFx12f`` reads 30.2 ps at 23.04 fF and 54.0 ps at
46.08 fF. Fall transitions are lower.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Driver
     - 30 fF, own net
     - 35 fF, shared net
   * - ``BUFx4``
     - 94.4 ps
     - 108.9 ps
   * - ``BUFx6f``
     - 63.7 ps
     - 73.5 ps
   * - ``BUFx8``
     - 53.1 ps
     - 60.4 ps
   * - ``BUFx12f``
     - 37.4 ps
     - 42.6 ps

``BUFx8`` meets the limit only on a net of its own, by 2 ps before the
wire's own degradation, so each macro clock pin of the compact derivative gets a ``BUFx12f``,
which leaves 18 ps.

The limit stands in a constraint file of its own
(``constraints/clock_transition.sdc``), which both mode files of the compact
derivative read after the base mode. The derivative's tree is built to meet
it at the slow corner, macro clock pins included. The project's clock-slew
check reads the slew at every pin listed above, at each corner and mode of
the final layout, and fails sign-off where one is over.

The layouts of releases 1.2 to 1.4 (base, ``eco1``, ``eco2`` and
``djembe_ptw_g1000``) were signed off without the limit. In run r20 all four
are over it at every corner, worst at the slow corner with 122.2 ps to
125.2 ps at the inputs of leaf buffers that share a net with a macro clock
pin. Their macro clock pins reach 97.5 ps to 102.0 ps there, some clock gate
pins are also over, and every register clock pin stays within 43.2 ps. From
release 1.5 the base and the grade carry the limit through the clock repair
of section 12.6, and the revisions are made on the repaired base. The
sign-off modes of all five configurations then read the limit, and the
clock-slew check fails any of them where a pin is over.

12.6 Clock repair of the routed layout
--------------------------------------

The base and the 1000 MHz grade are brought under the limit by a stage of
its own on the final routed and filled database (``6_final``), which writes
``7_clock_repair``. The stage reads the mode file of the flow and the limit
file, and so does nothing earlier. Synthesis, the stages up to the final
database and their checksums are therefore unchanged, and the repair is
the only difference between release 1.4 and 1.5 in the base and the grade.

The stage starts with a trace. Every pin of the clock network, inputs and
outputs, is measured on the stage's own extraction, and each net with a pin
over the limit is listed with its level, driver, input slew and load. At SS
the release 1.4 layouts have 124 pins over on 14 nets (base) and 291 on 30
nets (grade), for the causes below (run r24).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Cause
     - Base
     - Grade
   * - Macro clock pin on the net one level above its leaf, with up to
       16 leaf buffers
     - 9 nets, 96 pins
     - 9 nets, 84 pins
   * - Leaf buffer driving clock gates that were sized up after clustering
     - 4 nets, 27 pins
     - none
   * - Clock gate output with about 25 fF of wire
     - none
     - 3 nets, 35 pins
   * - Net of a gated subtree with 15 to 40 fF of wire, whose far pins are
       slowed by the wire
     - none
     - 17 nets, 171 pins
   * - Leaf buffer with a long wire
     - 1 net, 1 pin
     - 1 net, 1 pin

The clock gates are ``ICGx1`` in the placed netlist. The clock tree stage
sizes them up to ``ICGx8DC`` after the leaves are clustered, so a leaf
buffer sized for ``ICGx1`` inputs drives up to six of the larger gates.

Each macro clock pin then gets a driver path of its own. Its net one level
above the leaf keeps its other loads, and two new buffers take the macro
from the net above that one: the first stands beside the old net's driver,
and the last, a ``BUFx12f`` (section 12.5), stands on free sites beside the
clock pin, outside the macro's halo. The first buffer is sized on the timer
so that the macro keeps its arrival at SS and FF. Its size is taken from
``BUFx2`` to ``BUFx12f`` as the one with the smallest larger error of the
two corners, first with the new wires estimated from the placement, and
again on the routed wires after each pass, where a size comes at least 2 ps
closer. No load is set on the new nets, since a set load hides their
extracted wires from the timer (run r30). Tapping the old net, or one
buffer from the net above, would move the macro by about 21 ps or 35 ps
and with it the macro's lead over its registers, which holds the macro
inputs' 50 ps hold, and the skew.

The stage then works by net, from the top of the tree down, each net once
a pass. The driver of a net with a pin over the stage's target takes the
smallest larger size of its kind (``BUFx4`` to ``BUFx24``, ``ICGx2`` to
``ICGx8DC``) that brings every pin of the net under the target on the
timer. Where none does, as on the long nets below the clock gates, the
loads are split in two halves along the wider spread of their positions. A
copy of the driver takes the half farther from it and stands at that half's
centre. A clock gate of the base is never copied, because the revisions are
edited from the base and a copy has no counterpart in a revision's
synthesis or proof. Where no size of the gate brings its net under the
target, a ``BUFx16f`` beside the gate takes over the gate's loads, and the
later passes repair the buffer's net. The 1000 MHz grade, from which no
revision is edited, copies its gates like buffers. A driver whose own input is over waits for the net above it, since
a larger cell would only add load there. The root buffer below a clock port
does not wait, since the port's net has no driver to repair. It takes one
copy at most, beside it, because every copy loads the port's net. The
root's own net can then take little more wire, so a copy of a driver on
it, and a copy whose input wire puts the net above over the target, stands
beside its driver. The target is 51 ps at the slowest corner, 4 ps under
the limit, because each pass moves the pins next to the ones that it
changes.

After each pass the new and resized cells are legalized with every other
cell fixed, the changed nets are routed again incrementally, and the layout
is extracted anew. The passes end when no pin is over the target, at most
eight.

A repaired net can clock its registers tens of picoseconds earlier than
before, and delay cells that an earlier hold repair put in front of them
then cost setup that their hold no longer needs. After the passes, every
path that misses setup is searched for delay cells, and a cell is removed
where the hold slack at its output, less its own delay at FF, stays at 5 ps
or more. Its loads move to its input net, which is routed again and
extracted. Cells on kept nets or driving ports stay.

Registers under a changed net clock earlier than before, so hold is
judged once more on the final extraction with the flow's 5 ps margin. Where
it falls below that margin the hold repair adds buffers, with every existing
cell held by ``dont_touch``. The paths into the macros lose the most,
because the macros keep their arrival while the registers that feed them
move earlier, and on them the stage's extraction reads hold up to 4.1 ps
looser than the sign-off's (run r30). They therefore get hold buffers up to
a margin of 10 ps, with every other net held. Both calls buffer only the
ends under their margin. The filler taken out at the start is then placed
again, and the saved database is checked as after detailed routing (section
12.4), with the macro inputs at 10 ps. The supply grid, pins, macros, scan
order and spare cells stay as released.

The revisions ``eco1`` and ``eco2`` are made on the repaired base by their
own steps, and their changed-cell counts are taken against it. Their
layout step repairs hold on global-route estimates where it misses, and its
saved database is checked at 5 ps and 10 ps on the macro inputs as the
base's is, with any buffers counted among the revision's changed cells.

13. Scan
========

13.1 Chains
-----------

Every register is a scan flop of the ``SDFH`` family, which has only a QN
output, so the data inverts at every flop of a chain. After the floorplan,
every ``DFFHQNx`` flop is replaced by the ``SDFHx`` flop of the same drive
and flavour, which takes its name, so that registers still pair with the RTL.
Every clock gate is an ``ICGx`` cell with SE on ``scan_en``. The scan ports
are declared in the RTL with ``scan_out`` tied low, and the flop swap and the
stitch are scripted stages on the database.

The frozen netlist has 13,582 flops, 13,370 on ``clk`` and 212 on
``ring_clk``. The core domain has 16 chains and the ring domain one, cut into
nearly equal lengths as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 15
     - ``clk``
     - 835 or 836 (13,370 / 16 = 835.6)
   * - 16
     - ``ring_clk``
     - 212

One load of the core chains takes 836 shift cycles, 8.36 us at the 10 ns
shift clock. No chain mixes clocks. The stages of a synchronizer stay
together in stage order, so that no chain ends on a first stage and every
stage but the last feeds only the next one. Each scan output is the last
flop's QN gated by ``scan_en`` in an ``AND2x2``, so that it stays low in
functional operation, as the RTL ties it.

13.2 Order
----------

The chains are first stitched after global placement, by location. The flops
of each clock are taken in a serpentine over 48 horizontal bands of 3.6 um,
and the sequence is cut into chains.

The clock tree does not follow that order, so consecutive flops often sit on
different leaves, and a capture flop whose leaf is later than its launch
flop's needs hold delay on its scan input. The chains are therefore cut again
leaf by leaf after the tree is built. The flops of each clock are grouped by
the net at their clock pins, which is a tree leaf or a clock gate's output.
The leaves are taken in a serpentine over 21.6 um bands by their centres, and
the flops of a leaf in a serpentine over 1.35 um bands. The sequence is cut
again into the same 17 chains of nearly equal length, with the same ports and
clocks. Each chain then holds whole leaves but at its ends, and most scan
inputs are fed from a flop on the same leaf. Each scan output gate moves to
its chain's new last flop, and the chain report is rewritten. The scan inputs
fed from a flop on another clock net numbered 9,894 before the reorder and
1,170 after it in run r07.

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
  matches, built as a tree of logarithmic depth. ECO 1 feeds its region
  terms into the same encoder at each slot's kept page match, so the encoder
  of the frozen netlist is reused. The region terms are open only while no
  slot matches exactly, so an exact match still wins when several slots
  match one region.
* Spare gates stand in 11 groups at the slot table and at the SRAM
  write-enable drivers, with placement room left around them.

The spare gate groups are listed below. The base holds 130 spare gates and
19 tie cells.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 33 33

   * - Group
     - Groups
     - Gates each
     - Place
     - Reason
   * - ``slot_merge``
     - 1
     - 38
     - mean location of the cells on ``slot_region_match``,
       ``slot_page_match`` and ``slot_guest_past_level2_net``
     - ECO 1's region terms of the merge compare
   * - ``slot_allocate``
     - 1
     - 38
     - mean location of the allocation registers (free-slot one-hots,
       ``valid_q``, ``any_free_q``, ``second_found_q``)
     - ECO 1's merge-or-allocate select, and ECO 2's per-slot no-fill
       flags
   * - ``we_`` and the macro's path, such as ``we_lookup_tlb_way0``
     - 9
     - 6
     - the gate that drives each macro's write enable, behind any buffers
     - ECO 2's hold of the TLB and walk-cache write enables

The groups hold the gate kinds below, all RVT like most synthesized gates.
In each group one ``TIELOx1`` serves at most 8 gates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind
     - Slot-table group
     - Write-enable group
     - Total
   * - ``INVx1``
     - 6
     - 1
     - 21
   * - ``AND2x2``
     - 6
     - 2
     - 30
   * - ``OR2x2``
     - 5
     - 1
     - 19
   * - ``AO21x1``
     - 4
     - 1
     - 17
   * - ``AO221x1``
     - 3
     - 0
     - 6
   * - ``AO32x1``
     - 3
     - 0
     - 6
   * - ``OA332x1``
     - 3
     - 0
     - 6
   * - ``NOR2x1``
     - 3
     - 1
     - 15
   * - ``NAND2x1``
     - 3
     - 0
     - 6
   * - ``XOR2x2``
     - 2
     - 0
     - 4
   * - Gates
     - 38
     - 6
     - 130
   * - ``TIELOx1``
     - 5
     - 1
     - 19

The trial of ECO 1 on the frozen RTL added 36 cells to the slot table
(run r05), and the two slot-table groups hold 76 gates, about twice that.
ECO 2 adds 24 flops and about 40 gates on the write-enable paths, and the
nine write-enable groups hold 54 gates. Both ECOs start from the base, so
each can also draw on the groups that the other would use. A write-enable
group stands at each of the nine macros, although ECO 2 holds only the eight
enables of the TLB and the walk caches.

Each group starts as a block of four gates a row at a pitch of 1.5 um at its
anchor, and legalization moves the gates into the nearest free sites. Each
spare keeps two free sites on either side in detailed placement, room that
an ECO fills with new cells beside it. Every input is tied low and every
output is left open. The gates, tie cells and tie nets are marked
do-not-touch, so that repair leaves them alone until an ECO takes one.

ECO 2's 24 no-fill flops are not spares. A spare flop would be marked
do-not-touch like the spare gates, which stops the tree builder, and it would
need a connection to the clock tree in the base. ECO 2 therefore adds each
flag as a new scan flop on an existing leaf of ``clk`` near it that keeps at
most 24 sinks and 50 ps of estimated slew with the flop (section 12.5), and
splices it into the nearest existing ``clk`` chain. The chain report is rewritten with
the new lengths. Apart from the spare gates, the base carries no part of
ECO 2. Both ECO revisions start from the base independently.

14.2 ECO 1, merge by 2 MB region
--------------------------------

A miss from the front end that matches a slot's GVA to the same 2 MB region,
with the same PASID and DID, attaches to that slot once the slot's guest
walk has passed level 2, instead of starting a walk. An exact match still
wins over a region match. The attached request is replayed when the slot is
released, misses because its page differs, and starts its own walk, which
usually hits the guest walk cache and reads only the level-1 guest entry and
the final host translation. Its fault, if any, is therefore reported after
the first walk has finished, not in the order of arrival. The change is the
region term of the merge compare in the slot table, the level mark in the
walker, and three flags held in flops, which are listed at the end of this
section.

The region match is the one of section 3.2, made at L2 against the live
slots and the allocating lookup. A miss at L3 attaches to a slot by region
only when every condition below holds in that cycle.

* No slot matches the miss exactly.
* The lookup is from the front end, not a replay.
* The lower half of the replay queue (entries 0 to 7 of 16) is not full.
* The slot's guest walk has passed level 2.
* The slot has not finished.

The slot table picks once, and takes the lowest slot that matches the miss
exactly or, when none does, the lowest slot that meets these conditions. A
miss whose page is walked in one slot therefore attaches to that slot even
when a lower slot of its region has passed level 2.

Whether any slot matches exactly is held in the slot table's flag
``exact_found_q``. It is loaded at every edge, reset included, from the
next-state values of the four match registers of section 3.2 (``region_q``,
``ahead_region_q``, ``page_q`` and ``ahead_page_q``), so in every cycle it
equals the OR of the exact matches of the lookup at L3. The flag is a flop
so that the region term reads only flops. An OR of all 24 exact matches
ahead of the pick would lengthen the one-cycle merge path.

A slot's guest walk has passed level 2 from the cycle after the walker step
that gets a guest walk-cache hit or checks a guest level-2 entry that points
to a table, until the slot is allocated again. A step that finds a guest
leaf does not set the signal. A walk that ends in a 2 MB leaf at level 2 or
a 1 GB leaf at level 3 leaves no guest walk-cache entry, so a request that
waited on it would save no read. A 4 KB leaf at level 1 always follows a
level-2 entry that points to a table, which has already set the signal. A
walk with the guest stage disabled never passes level 2, and neither does
the walk allocated by the lookup one stage ahead, so the region match
through ``ahead_region_q`` never attaches.

The level condition is the one that ECO 1 asks for, and a region attach
saves no read once the slot's region entry is in the guest walk cache. This
is the case for a walk that started with a guest walk-cache hit, and for a
walk that has filled the cache after translating its level-1 table address
and has only its level-1 read and final host walk left. A request that
attaches to such a walk waits for that read, up to 4 host reads and the fill
passes, and is then replayed. It then makes the same reads that it would
have made at once, one guest read and the final host walk. Its latency
roughly doubles, and its replay takes one more turn at L1.

A slot has finished from the second cycle after the walker step that ends its
walk with a translation or a fault (``finished_q``), until it is allocated
again. A miss at L3 in the cycle after that step can still attach to it by
region, and then waits for its release like an exact match. Without this
condition a faulted walk whose record waits behind a full event queue would
gather region waiters until ``evt_ready`` rises, and they would hold the
replay queue meanwhile.

Every waiter, by page, by region or for a free slot, is written into the
lowest free entry of the replay queue. A region attach is made only while
one of entries 0 to 7 is free, so a region waiter always lands in entries 0
to 7, and region waiters never hold more than 8 of the 16 entries. Entries
8 to 15 stay for other misses, and a stream of misses to one region takes
free slots instead of filling the queue and holding ``fe_req_ready`` low.
The replay queue's flag ``lower_full_q`` is loaded at every edge, reset
included, with the AND of the next-state valid bits of entries 0 to 7. It is
0 after reset and equals the AND of the valid bits of entries 0 to 7 in
every cycle. It counts
every kind of entry, the one written by the lookup one stage ahead, and an
entry whose replay is granted in that cycle.

A replay attaches only to a slot of its own page, so an attached request
waits on one region walk at most and then attaches to the walk of its own
page or starts its own walk, as stated above.
Without this rule a replay could attach again to another walk of the region
that has passed level 2 meanwhile, and a request could wait on several
walks in turn.

The slot table makes one pick over a merge vector, with one bit per slot.
Its terms are formed from the kept nets of section 14.1 as listed below,
for each slot ``s``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Function
   * - ``region_open``
     - ``!exact_found_q && !decide_replay && !replay_lower_full``
   * - ``slot_merge_term[s]``
     - ``slot_page_match[s] || (region_open &&
       slot_guest_past_level2_net[s] && !finished_q[s])``
   * - ``merge_match[s]``
     - ``slot_region_match[s] && slot_merge_term[s]``
   * - ``level2_mark`` (walker)
     - ``reached_level2 && !guest_leaf``

The base's encoder takes ``merge_match`` in place of the exact matches and
gives the merge index, and a miss merges when any bit is set. On a park the
vector is empty and the merge index is 0, as in the base. The walker's level
flags are set from ``level2_mark`` in place of ``reached_level2``.
``slot_merge_term`` takes the place of ``slot_page_match`` at the AND that
feeds the encoder, and both new nets are kept through synthesis, so that the
edit on the routed base reuses the compare and the encoder of the frozen
netlist.

All three inputs of ``region_open`` come from flops, so that the region
term of the merge path starts at registers. The three registers that ECO 1
adds, and the ports that carry two of them to the slot table, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Register and port
     - Module
     - Function
   * - ``l3_replay_q``, port ``decide_replay``
     - ``ptw_lookup``
     - loaded with ``l2_kind_q == PASS_REPLAY`` beside ``l3_kind_q``, so it
       equals ``l3_kind_q == PASS_REPLAY``, the lookup at L3 being a
       replay. Reset to 0.
   * - ``lower_full_q``, port ``lower_full`` to ``replay_lower_full``
     - ``ptw_replay_queue``
     - the AND of the next-state valid bits of entries 0 to 7, loaded at
       every edge, reset included
   * - ``exact_found_q``
     - ``ptw_slot_table``
     - the OR over all slots of ``(region_next | ahead_region_next) &
       (page_next | ahead_page_next)``, the next-state values of the match
       registers, kept through synthesis, loaded at every edge, reset
       included

The order at the ports follows from the replay. The attached request's
response is sampled after the response of the first requester of the slot it
waited on. Its walk starts only after that response has entered the
response queue, and its fault record, if its own walk faults, follows the
slot's own fault record. While ``fe_rsp_ready`` is low the first requester's
response can stay in the queue, so the attached request's fault record and
that response are not ordered at the ports. Every faulting walk still gives
one fault record, so the number of records does not change. An attached
request holds no slot while it waits. Once the slot is released its replay
may wait for a response credit, and the busy slot count in STATUS can then
read 0 before its walk has started.

14.3 ECO 2, no fill after invalidation
--------------------------------------

Each slot gets a no-fill flag, set when an invalidation is accepted while the
slot is in flight or in the same cycle as its allocation. A flagged walk
still returns its translation to its first requester, but its write enables
to the TLB and both walk caches are held low while the flag is set. Requests
attached to it are replayed when it ends, and they miss and walk again unless
its TLB write came before the flag. The completion record is held until no
flagged slot remains. The response of a flagged walk is added to the marked
responses, so the record also waits until it has been delivered (section
15.4). After a completion no walk that started before the command can fill a
stale translation, so software need not drain walks. The change adds one flop
per slot and about 40 gates on the write-enable paths.

The flags are one new register of the slot table, listed below. It is
clocked by the ungated ``clk`` like the slot valid bits and has their
synchronous reset, so its flops can join the clock leaves and scan chains
of those bits.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - Register
     - Bits
     - Clock and reset
     - Content
   * - ``u_slot_table.no_fill_q``
     - 24
     - ``clk``, cleared by the core reset
     - bit s is the no-fill flag of slot s

A command is accepted at an edge at which ``inv_cmd_valid`` and
``inv_cmd_ready`` are both high. At every edge a flag takes the AND of two
terms: the slot is busy after the edge, and the flag was set or a command is
accepted at the edge. The first term is the next value of the slot's valid
bit (busy and not released in the cycle before the edge, or allocated in
it). A command therefore sets the flag of every slot that is busy and not
being released, and of the slot allocated in the cycle that ends at the
accepting edge. A flag is cleared at the edge that releases its slot, and by
a core reset, which loses the command as in section 8.

The flag acts at three points, each gated once. The write pass of the fill
engine writes no TLB way while the flag of its slot is set, and the flag is
read in the cycle in which the write pass is at L1. A walker step of a
flagged slot sends no fill to either walk cache. A walk-cache fill that
still waits for its cache's port in the cycle after acceptance, when the
sweeps start, is dropped whatever walk it came from, because it may carry an
entry read before the command and the sweep may already have passed its set
when it is written. A dropped fill costs only a later miss. The TLB's
replacement counter still advances on a flagged write pass that writes no
way, and a walk-cache fill written in the cycle in which the sweeps start
does not advance that cache's counter (review finding E2-3); either touches
only which way a later fill replaces, never a translation. The write pass or
fault pass of a flagged slot marks its response as it passes L3, and the
command leaves its drain state only when no flag is set and no marked
response remains. A flagged response that reaches L3 after the responses
were marked at the end of the TLB sweep is therefore still delivered before
the completion record.

For one walk the edges are counted as in section 3.1 from the edge 0 that
accepts its first request. A miss with a free slot allocates it at edge 3.
Let W be the edge at which the walk's fill writes the TLB, at the end of the
write pass's L1 cycle. The slot is released at edge W + 3, and with an empty
response queue and ``fe_rsp_ready`` high the response is sampled at edge
W + 4. The outcome of a command accepted at edge A is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 38 30

   * - Edge A
     - Flag
     - Fills
     - Completion record
   * - A <= 2
     - not set
     - TLB and walk caches filled
     - does not wait for the walk
   * - 3 <= A <= W - 1
     - set
     - no TLB write after edge A, and no walk-cache write after edge A + 1
     - waits for the release and the delivery of the response
   * - W <= A <= W + 2
     - set
     - TLB written at W, before the TLB sweep reaches any set, so the sweep
       removes the entry if it lies in the scope
     - waits for the release and the delivery of the response
   * - A >= W + 3
     - not set
     - as without a command
     - does not wait for the walk

A request attached to a flagged slot is replayed when the slot is released.
If the command was accepted before the walk's TLB write, the replay misses
and allocates a new slot, which only a later command can flag, and the other
requests attached to the flagged slot attach to the new walk and hit after
its fill, so the page is walked twice. If the command was accepted from edge
W to edge W + 2, the page is already in the TLB, so the replays hit before
the completion record and the page is walked once (review finding E2-2). A
flagged walk that faults keeps its flag until its fault record is queued and
its fault pass has passed L3, so the completion record follows the fault
records of flagged walks, and ``evt_ready`` held low holds both. The next
command can be accepted from the edge after the completion record is queued.
Every earlier flag is clear by then, and the command flags the walks started
since the previous acceptance that are still in flight.

A synthesis of the patched RTL with the hierarchy kept (the synthesis
script's count by unit, run for this revision and for the base) gives
43,080 cells against the base's 42,987, 93 more, with 24 more registers.
The units that the change touches gain 43 cells together, the flags
included, while the units it does not touch also move, by up to 16 cells
each and 50 in all, as synthesis rebuilds them. These figures therefore
bound the change only roughly.

The revision's testbench run ``+test=no_fill`` places a command at every
edge around the allocation and the TLB write of a walk and checks the table
above. Its reference model takes every covering completion, not only one
after drained walks, as the point from which an old translation is an
error.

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
configuration, its ECO 2 configuration cut down to two pages and the
pipeline model, outside the continuous integration runs. The times are the
verifiers' own, from one ``make model`` with ``MODEL_THREADS=4`` (the make
file's default is 8 threads), except the full-size ECO 2 row, which comes
from an earlier run by hand at 8 threads, and the pipeline row, which comes
from a run of that model alone at 4 threads. The pipeline model takes 414 s
on one thread.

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
     - 210 s
   * - Message, ECO 1
     - as above, with the region merge of section 14.2
     - 7,383,732
     - 273 s
   * - Message, ECO 2
     - as above, with the no-fill flag of section 14.3
     - 18,483,178
     - 831 s, run by hand
   * - Message, ECO 2, cut down
     - as above, with 2 pages instead of 3
     - 4,361,890
     - 153 s
   * - Pipeline
     - 2 slots, 3 pages, 2 ways in one set, 2 replay entries, 6 credits, a
       sweep of one page by a read and a write
     - 2,430,162
     - 105 s

The ECO 1 run is the message model with its switch ``REGION_ATTACH`` set,
and the ECO 2 run the message model with its switch ``NO_FILL_FLAG`` set and
two pages instead of three. ``model/model.mk`` writes both copies under
``build/model``. The full-size ECO 2 run exceeds five minutes, so it is made
by hand. Every run passes. The cut-down ECO 2 run still reaches case 5 of
section 15.4: with the flagged response left unmarked, or the completion not
held for flagged slots, it fails the data property within 5 seconds. With
the region attach allowed while fewer than 2 replay entries are held, the
ECO 1 run fails the replay-queue property within a second.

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
   * - Replay queue
     - Under the ECO 1 switch, requests that wait on a walk of another page
       hold at most half the replay queue.
   * - Progress
     - No deadlock, and every state can reach a state in which every
       request is answered.
   * - Pipeline
     - Credits balance, the replay queue always has room for the lookups in
       flight, an accepted request owns L1 in the next cycle, every hit
       accepted with ``fe_rsp_ready`` high is sampled within 5 cycles, one
       walk per page and no page in two ways.
   * - L1 grants
     - Counted in edges at which a credit is held or returned while the
       source waits, the owed source (section 3.1) is granted by the 4th, a
       fill write or fault pass by the 9th and a replay by the 10th, and
       each bound is reached. While a credit is owed the front end is not
       granted. With ``fe_rsp_ready`` high and nothing owed, no winner
       fails its test. The sweep's write clears only ways that still hold
       an entry of its scope.

15.3 Modelling decisions
------------------------

The models rest on the choices below.

* Two ways are the fewest in which one page can be held twice, and three
  pages in one set force a replacement. All pages lie in one 2 MB region, so
  the ECO 1 switch can attach by region.
* Under the ECO 1 switch a lookup carries whether it is a replay, since only
  a lookup from the front end attaches by region. The field is left
  undefined without the switch, so the base run keeps its state count.
* Under the ECO 1 switch a lookup at L3 that finds a slot walking its page
  joins that slot, as in the base. Only when no slot walks the page may a
  lookup from the front end join a slot by region, and then it may take any
  slot that meets the conditions of section 14.2. The slots are a scalarset
  and have no order, so the model cannot name the lowest one, and a free
  choice covers the lowest-slot pick under every numbering of the slots.
  Without the switch only the slot of the page qualifies, so the base run
  keeps its state count.
* The ECO 1 switch also takes the rule of the finished slot from section
  14.2. A slot has finished once its leaf read has returned or its walk has
  failed.
* The message model's replay queue holds requests without entry positions,
  so the RTL's rule, a free entry in the lower half (at 2 entries, entry 0
  free), cannot be written in it. The model keeps a count rule instead: a
  lookup attaches by region only while fewer than half of the 2 entries,
  that is none, are held by a parked or ready request. This rule is the
  stricter of the two, since entry 0 is free whenever no entry is held,
  while the RTL also attaches with entry 0 free and entry 1 held. Both
  rules keep region waiters to half the queue, which is what stops them
  from filling it, and an invariant of the model checks that bound. A full
  queue with one region waiter and one other waiter is still reached, with
  the region waiter written first.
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
     - ``+test=no_fill`` of revision ``eco2``
   * - 6
     - In the base, when software does not drain walks, a walk in flight at
       acceptance fills an old translation after the completion record.
     - None. The outcome is specified, and software drains walks
       (section 5).
     - ``+test=invalidate``
   * - 7
     - With fill writes and replays eligible only on a credit held at the
       start of the cycle, unused front-end grants and the sweep alternate,
       and a waiting fill write is never granted (26 edges).
     - The credit test at the grant counts same-edge returns for every
       source, and a credit is owed after a failed test (section 3.1).
     - ``+test=credit_starvation``
   * - 8
     - Without the hold of a fill write between the sweep's read and write
       of its set, the sweep's write clears the fill's entry (20 edges).
     - The fill write waits for the sweep's write of its set (section 5).
     - ``+test=sweep_fill_race``
   * - 9
     - With one owed flag for fill and replay, a fill write that failed its
       test and is then held by the sweep keeps the flag set while a
       credit is held, and the front end is refused (28 edges).
     - The credit is owed to one source, and a fill write held by the
       sweep does not count as waiting (section 3.1).
     - ``+test=credit_order``

15.5 What the models leave out
------------------------------

The models leave out the parts below, which the testbench covers instead.

* They hold one TLB set and one domain, and invalidate by domain scope only.
* The message model has one address space and one region, and a walk passes
  level 2 with its table read. The PASID, DID and level conditions of the
  region merge, the choice of the lowest slot among several region matches
  and the rule that a request waits on one region walk at most are covered
  by the region tests of the testbench.
* The message model has no large leaves. Every walk reads a table entry,
  which marks it past level 2, and then a 4 KB leaf, so the rule that a
  guest leaf does not mark the slot has no case in it. The large-leaf cases
  of ``region_level2`` cover that rule.
* The message model takes each step in one rule, so a slot counts as
  finished in the same step that ends its walk. The cycle after that step,
  in which the RTL can still attach a miss by region, is not modelled.
* They have no resets and no contexts, and a walk fault is one generic fault.
* A walk is at most one table read and the leaf read, and only one table
  change is outstanding at a time.
* Progress is reachability, not progress under fairness.
* The ECO 2 run of ``make model`` has two pages, so no fill replaces an
  entry in it, and a flagged walk meets a replacement only in the full-size
  ECO 2 run made by hand. Its other sizes are those of the base run.
* A walk-cache fill is written in the walker step that produced it, so the
  fill that still waits for its cache's port when the sweeps start
  (section 14.3) is not modelled.
* The pipeline model has an abstract walker and no walk caches, and its
  sweep uses only the TLB port. It leaves out the clear after reset, the
  replay queue's any-slot condition, its registered pick and the lapse of
  that pick, and the order of walker completions. Its replay queue has two
  entries, and with the RTL's 16 a fill's bound is 10 edges by the same
  count, which is derived and not checked. It also allows a probe while an
  earlier fill's write or fault pass is in flight, which the single fill
  engine of the RTL does not.
* Throughput is not a model property. It was checked in a separate run by
  hand, with 1 slot, 5 replay entries and 6 credits, which showed 12
  acceptances in a row.

16. Speed grade 1000 MHz
========================

16.1 Grade
----------

The block has a second speed grade, ``djembe_ptw_g1000``, for the SoC bin
with DDR5-8000 memory. Its memory clock divided by four gives 1000 MHz to the
core and to the coherent fabric, as DDR5-7200 gives the 900 MHz of sections 1
to 15. The grade has the function of the base revision and no ECO revision.
It is built from the same RTL with ``WALK_SLOTS`` at 24, in the same outline
and with the same pin edges and pin order, so that it drops into the SoC
floorplan in the place of the 900 MHz grade. The 900 MHz grade, with its
revisions ``base``, ``eco1`` and ``eco2``, stays as released, and sections 1
to 15 describe it. This section gives what the 1000 MHz grade changes.

16.2 Targets
------------

The targets of the 1000 MHz grade are listed below against those of the
900 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 900 MHz grade
     - 1000 MHz grade
   * - ``clk`` in mode ``func``
     - 1.111 ns
     - 1.000 ns
   * - ``ring_clk`` in mode ``func``, and both clocks in mode ``shift``
     - 10 ns
     - 10 ns
   * - Setup and hold uncertainty
     - 33 ps and 8 ps
     - 33 ps and 8 ps
   * - On-chip variation
     - 5%
     - 5%
   * - Corners
     - SS and FF
     - SS and FF
   * - Port budget, front-end request and response
     - 445 ps
     - 401 ps
   * - Port budget, invalidation and event
     - 500 ps
     - 450 ps
   * - Port budget, AXI4 read
     - 610 ps
     - 549 ps
   * - Port budget, register ring
     - 4 ns
     - 4 ns
   * - Macro power for IR analysis, each 256x128 and the 64x256
     - 6 mW and 3 mW
     - 6.667 mW and 3.334 mW
   * - Static IR drop on each rail
     - 2% of the supply
     - 2% of the supply
   * - Insertion delay and skew of the clock tree at SS, own check
       (section 12.3)
     - 350 ps and 80 ps
     - 350 ps and 80 ps
   * - SLVT share of cells
     - at most 25%
     - at most 25%
   * - Outline
     - die 258.93 um x 172.80 um, core 254.61 um x 168.48 um
     - the same
   * - Starting utilization
     - 46%
     - reported, not a target

16.3 Derivation
---------------

Each port budget keeps its share of the period, because the neighbouring
blocks close their side of each path at the same clock. A budget of the
900 MHz grade is therefore multiplied by 900/1000 and rounded up to the next
picosecond. The ratio is taken from the frequencies, since the 900 MHz period
is 1111.1 ps and the 1.111 ns of the tables is that period rounded. The
front-end budget becomes 445 x 0.9 = 400.5 ps, rounded up to 401 ps, the
invalidation and event budget 500 x 0.9 = 450 ps, and the AXI4 budget
610 x 0.9 = 549 ps. Rounding up takes the half picosecond of the front-end
budget from the block's side. The register ring budget counts on the 10 ns
ring clock, which the grade keeps, so it stays 4 ns. The scan ports keep 50%
of the period on the clock of the chain they serve, as in section 9.

The macro power counted for IR analysis is the SRAMs' access power, which
scales with the clock. Each 256x128 counts 6 mW x 1000/900 = 6.667 mW, and
the 64x256 counts 3 mW x 1000/900 = 3.333 mW, rounded up to 3.334 mW.

The bump feed points stay where the 900 MHz grade has them (section 11),
since the SoC's bump map serves both grades. They lie on the M9 straps of the
900 MHz grade, so the grade keeps an M9 strap of each net under each of its
feed points.

The uncertainty, on-chip variation, corners, IR limit, clock tree limits,
SLVT share and outline are those of the 900 MHz grade. The outline is fixed,
so the utilization follows from the grade's netlist and is reported rather
than set.

The reset windows of section 8 are counted in ``clk`` edges, which stay, and
their times in ns, given for 1.111 ns, are shorter at 1.000 ns. The
derivation of the register bridge's holds in section 8.4 covers any ``clk``
period from 0.55 ns to 1.6 ns, and the minimum reset lengths of section 8.5
count ``ring_clk`` periods. The reset rules therefore hold for the grade
unchanged.

16.4 What may change and what stays
-----------------------------------

The grade may redo the implementation steps below for the shorter period.

* Synthesis for 1.000 ns, which may give a netlist other than the frozen
  netlist of sections 2 and 10.1.
* Floorplan inside the fixed outline (section 10).
* Macro placement (section 10.2).
* Power grid (section 11), with the feed points of section 16.3.
* Placement and sizing (section 10.5).
* Threshold mix, within the SLVT share of section 16.2.
* Clock tree (section 12).

The items below stay as in the 900 MHz grade.

* The RTL, with ``WALK_SLOTS`` at 24, and the function of the base revision.
* The spare gate groups of section 14.1.
* The scan structure of section 13 and the clock-gating structure of
  section 2.
* The bump feed points of section 11.
* The outline, die 258.93 um x 172.80 um and core 254.61 um x 168.48 um.
* The pin edges and the pin order of section 10.4.

16.5 Build
----------

The grade is built from the files below. The stage scripts are shared with
the 900 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - File or folder
   * - Design description
     - ``design_g1000.json``, with ``clk`` at 1.000 ns and the grade's
       functional constraints, and the RTL files and testbench of
       ``design.json``
   * - Mode constraints
     - ``constraints/func_g1000.sdc`` and ``constraints/shift_g1000.sdc``,
       which name the grade and read ``func.sdc`` and ``shift.sdc``
   * - Period and port budgets
     - ``constraints/grade_1000.sdc``, beside ``constraints/grade_900.sdc``
       of the 900 MHz grade
   * - Flow stage settings
     - ``flow/settings_g1000.tcl``, which overrides named settings of the
       shared stage scripts
   * - Sign-off configuration
     - ``signoff/djembe_ptw_g1000.toml``, which includes the grade's limits
       (``signoff/djembe_ptw_g1000.limits.toml``), the 900 MHz grade's bump
       feed points (``signoff/djembe_ptw.bumps.toml``) and the common macro,
       scan and crossing settings (``signoff/djembe_ptw.common.toml``)
   * - Build folder
     - ``build/g1000``, with make targets run as
       ``make GRADE=g1000 <target>``, for example ``final``, ``handoff`` and
       ``check-own``
   * - Sign-off
     - ``signoff run signoff/djembe_ptw_g1000.toml``
   * - Hand-off views
     - ``build/g1000/handoff/base``, listed in the Djembe-PTW Integration
       Notes, section 9

The modes of the 900 MHz grade are in ``signoff/djembe_ptw.modes.toml``,
which the sign-off configurations of its three revisions include. The
measured figures of the grade are recorded in the README and the run records,
not in this document.

17. Compact derivative
======================

17.1 Derivative
---------------

The block has an area-reduced derivative, ``djembe_ptw_compact``, for an SoC
that places its four walkers in smaller quadrant slots. It has the function
of the base revision at 900 MHz and is laid out from the base's synthesized
netlist, with ``WALK_SLOTS`` at 24, 40,753 standard cells of 6,940.0 um2 and
the same nine macros. Its outline is a 3:2 rectangle sized by the rule of
section 10.1 for a starting utilization of 55% in place of 46%. The pin
edges, the pin order and the pin layers are those of the base, so the SoC's
wiring to the block keeps its topology. The derivative carries the
clock-path transition limit of section 12.5 and has no ECO revision. The
900 MHz grade with its revisions and the 1000 MHz grade stay as released.
This section gives what the derivative changes.

17.2 Targets
------------

The targets of the derivative are listed below against those of the base.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base, 900 MHz
     - Compact derivative
   * - Clocks and uncertainty (section 7), on-chip variation and corners
     - as released, 5%, SS and FF
     - the same
   * - Port budgets, front end, invalidation and event, AXI4 read, ring
     - 445 ps, 500 ps, 610 ps, 4 ns
     - the same
   * - Modes
     - ``func`` and ``shift``, each read with the clock-path transition limit
     - the same, the limit read by the mode files
   * - Clock-path transition limit, every corner and mode (section 12.5)
     - 55 ps, carried from release 1.5 through the clock repair (section 12.6)
     - 55 ps, carried by the tree
   * - Insertion delay and skew of the clock tree at SS, own check
     - 350 ps and 80 ps
     - 350 ps and 80 ps
   * - SLVT share of cells
     - at most 25%
     - at most 25%
   * - Macro power for IR analysis, each 256x128 and the 64x256
     - 6 mW and 3 mW, 51 mW in all
     - the same
   * - Static IR drop on each rail
     - 2% of the supply
     - 2% of the supply
   * - Signal and supply layers
     - M2 to M7, M8 and M9
     - the same
   * - Starting utilization
     - 46%
     - 55%
   * - Core
     - 254.61 um x 168.48 um, 4,715 sites, 624 rows
     - 233.118 um x 153.90 um, 4,317 sites, 570 rows
   * - Die
     - 258.93 um x 172.80 um, 44,743 um2
     - 237.438 um x 158.22 um, 37,567 um2
   * - Bump array for IR analysis
     - section 11
     - the same rule over the smaller die (section 17.6)

The sign-off configuration holds the die area of the derivative between
37,564 um2 and 37,571 um2.

17.3 Outline
------------

The outline is derived as in section 10.1, from the same netlist and with
the same margin of 8 rows, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Quantity
     - Value
     - Source
   * - Standard cells and macros, 6,940.0 + 12,791.9
     - 19,731.9 um2
     - section 10.1
   * - Core area, 19,731.9 / 0.55
     - 35,876.2 um2
     - derived
   * - Die height H, from (1.5 H - 4.32)(H - 4.32) = 35,876.2
     - 158.25 um
     - derived
   * - Core height, (158.25 - 4.32) / 0.27 = 570.1, rounded to 570 rows
     - 153.90 um
     - derived
   * - Core width, 35,876.2 / 153.90 / 0.054 = 4,316.9, rounded to 4,317
       sites
     - 233.118 um
     - derived
   * - Core, 233.118 um x 153.90 um
     - 35,876.9 um2
     - derived
   * - Die, 237.438 um x 158.22 um (ratio 1.501)
     - 37,567.4 um2
     - derived
   * - Die area against the base, 37,567.4 / 44,743.1
     - 84.0%
     - derived
   * - Utilization, 19,731.9 / 35,876.9
     - 55.00%
     - derived

The die is 16% smaller than the base's. The floorplan script derives the
same outline from the netlist and the derivative's settings, and its log
gives 570 rows of 4,317 sites at 55.00%.

17.4 Floorplan
--------------

The eight 256x128 macros keep the places, orientations and halos of the
base (section 10.2). They stand flush with the core's south edge, with pair
channels of 16.112 um and joints of 2.288 um, and the row ends at the east
edge of host cache way 1, 206.368 um from the core's west edge. That leaves
26.750 um east of the row, where the line buffer needs a joint of 2.288 um,
its own 33.250 um and a read channel of at least 12.3 um, 47.838 um in all.
The row budget of section 10.2 is set against the derivative's core width
below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Width (um)
     - Source
   * - Halo at the west edge
     - 1.296
     - section 10.2
   * - Eight 256x128 macros, 8 x 16.72
     - 133.760
     - macro view
   * - Four pair channels of 16.112
     - 64.448
     - section 10.2
   * - Three joints between pairs, 3 x 2.288
     - 6.864
     - section 10.2
   * - Row to the east edge of host cache way 1
     - 206.368
     - derived
   * - Joint before the line buffer
     - 2.288
     - section 10.2
   * - Line buffer
     - 33.250
     - macro view
   * - Row of the base, to the line buffer's east edge
     - 241.906
     - section 10.2
   * - Line buffer channel, one M5 track of 0.048 um for each of the
       256 read pins (12.288), rounded up
     - 12.300
     - derived
   * - Row budget
     - 254.206
     - derived
   * - Core width
     - 233.118
     - section 17.3
   * - Excess of the budget over the core width
     - 21.088
     - derived

The line buffer could stay in the row only if the four pair channels gave
up 21.088 um, which would leave each 10.84 um for its pair's tag compare,
payload registers and write-data drivers. The pair channels keep their
width, and the line buffer leaves the row.

The line buffer stands mirrored (MY) in the south-east corner of the logic
band, with its pins facing east. Its bottom lies one 1 um halo above the row's
top (86.16 um), snapped up to the 0.048 um track grid from the core corner, at
87.168 um from the die origin. Its west edge is snapped down to the 0.432 um
grid of section 10.2 from a channel of 12.5 um, at 189.216 um. It thus spans
189.216 um to 222.466 um and 87.168 um to 133.968 um, over host cache way 1 and
13.9 um past the row's east end. The channel from its pin face to the core's
east edge (235.278 um) is 12.812 um wide and holds 266 M5 tracks for the 256
read data pins, with 10 to spare. Its rows start one site off the pin face, and
it holds the AXI R register and the 256-to-64 entry select beside the R pins,
as on the base. The line buffer keeps 1 um halos on its back, bottom and top
and none on its pin face. The back halo covers the east 3.6 um of the host
cache channel's mouth, and 12.5 um of it stay open.

The line buffer's signal pins on its east face are listed below, as heights
above the die origin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins
     - Count
     - Height (pin centres)
   * - Read data ``rd_out``
     - 256
     - 87.228 um to 99.468 um
   * - Write data ``wd_in``
     - 256
     - 106.716 um to 118.956 um
   * - Address ``addr_in``
     - 6
     - 126.204 um to 126.444 um
   * - Write enable, chip enable and clock
     - 3
     - 133.692 um to 133.788 um

The other place that section 10.2 gives a line buffer outside the row,
unmirrored in the band's north-east corner with its pins facing west, does
not serve the derivative. There the line buffer would span 109.248 um to
156.048 um against the east edge. Its write data would lie at 128.80 um to
141.04 um, 50.7 um to 62.9 um above the highest R pin place of the base's
edge rule (mid-height less 1 um, 78.11 um), and its pins would face the band,
away from the R pins. Its back would cover 44.0 um of the AR span of that
rule (80.11 um to 153.22 um).

Most of the logic belongs in the band above the row (section 10.3). The
derivative's band is narrower and lower than the base's and holds the line
buffer, so its density is derived below. The placement density target is
set above the padded figure.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Value
     - Source
   * - Band, core width by the height above the row's 1 um top halo,
       233.118 x (153.90 - 85.00)
     - 16,061.8 um2
     - derived
   * - Line buffer with its back and top halos, 34.25 x 47.81
     - 1,637.4 um2
     - derived
   * - Free band, 16,061.8 - 1,637.4
     - 14,424.4 um2
     - derived
   * - Standard-cell area of the base's final layout (section 10.5)
     - 8,718.7 um2
     - run r07
   * - Share outside the pair channels, on the base's placement
     - 87.9%
     - run r19
   * - Band cells, 0.879 x 8,718.7
     - 7,663.7 um2
     - derived
   * - Band density, 7,663.7 / 14,424.4
     - 53.1%
     - derived
   * - Cell area with one site of padding on each side, over cell area, for
       the band's cells of the derivative's placement
     - 1.161
     - run r21
   * - Band density with the placer's padding, 53.1% x 1.161
     - 61.7%
     - derived
   * - Placement density target
     - 0.70
     - chosen

The placements of the base and of the derivative are compared below. Cell
areas leave out the tap cells, and a cell belongs to the region that holds
its centre. The fullest tile is the largest cell area in a 5.4 um tile over
the tile's area.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Base placement, run r19
     - Derivative placement, run r21
   * - Standard-cell area in the band above the macro row
     - 7,034.9 um2 (84.7%)
     - 6,422.5 um2 (77.2%)
   * - Above the line buffer in the row and in its channel
     - 267.3 um2 (3.2%)
     - in the band
   * - In the pair channels (5,368.7 um2 of rows)
     - 1,007.7 um2 (12.1%)
     - 1,874.0 um2 (22.5%)
   * - East of the row, under the line buffer (2,158.4 um2 of rows)
     - none
     - 21.2 um2 (0.3%)
   * - Standard cells in all
     - 8,309.8 um2
     - 8,317.7 um2
   * - Free band
     - 21,254.8 um2
     - 14,424.4 um2
   * - Band density
     - 33.1%
     - 44.5%
   * - Band density with one site of padding on each side
     - 38.3%
     - 51.7%
   * - Pair channel density
     - 18.8%
     - 34.9%
   * - Fullest 5.4 um tile
     - 63%
     - 73%
   * - Placement density target
     - 0.60
     - 0.70

The target of 0.70 lies above the planned band density with padding
(61.7%) and above the placed one (51.7%). The placer still puts 866 um2
more of the logic into the pair channels than on the base, which holds the
band at 44.5% and fills the channels to 34.9% of their rows. The base's
fullest tile reached 78% in its final layout (run r19). A trial global
route of the derivative's placement, with the capacity adjustments of
section 10.5, is judged by its overflow and congestion map before the clock
tree is built.

17.5 Pins
---------

Every pin keeps its edge, its layer and its place in the base's order. Each
pin takes its position along its edge in the base's pin stage, mapped by a
piecewise-linear map, and is then placed on the nearest track of its layer
that keeps the order and lies at least two tracks past the last pin of that
layer. The knots of the maps are listed below, as positions along each edge
from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Base position (um)
     - Derivative position (um)
   * - west
     - 91.160, 167.800
     - 91.160, 150.000
   * - east
     - 19.356, 36.176, 75.612, 85.328, 87.420, 101.436
     - 104.412, 121.232, 123.200, 132.916, 135.008, 149.024
   * - north
     - 0.000, 258.930
     - 0.000, 237.438

The 326 front-end and invalidation pins lie above the macro row, where the west
edge offers 62.06 um from 5 um above the row (91.16 um) to 5 um below the die's
top (153.22 um). They take 91.164 um to 150.492 um, one pin per 0.182 um
against 0.235 um on the base. On the east edge the 256 R data pins keep the
base's spread of 16.82 um and move up by 85.056 um, close to the line buffer's
85.008 um, so that they face its write data. The 10 other R pins follow above
them, and the 72 AR pins keep their spread of 14.02 um above the line buffer's
top. The north pins are scaled by 237.438 / 258.930 = 0.917, which puts ``clk``
at the centre of the edge.

The pins of each interface lie on the spans below, taken from the first to
the last pin centre of the pin stage of each layout. Section 10.4 gives the
regions in which the base's pins were placed.

.. list-table::
   :header-rows: 1
   :widths: 32 10 8 25 25

   * - Interface
     - Edge
     - Pins
     - Base (um)
     - Derivative (um)
   * - Front-end request and response, invalidation
     - west
     - 326
     - 91.164 to 167.772
     - 91.164 to 150.492
   * - AXI R data
     - east
     - 256
     - 19.356 to 36.176
     - 104.412 to 121.232
   * - AXI R handshake, response, last and ID
     - east
     - 10
     - 75.612 to 85.328
     - 123.180 to 132.944
   * - AXI AR
     - east
     - 72
     - 87.420 to 101.436
     - 134.988 to 149.004
   * - Event
     - north
     - 130
     - 65.724 to 111.900
     - 60.252 to 102.684
   * - ``clk``
     - north
     - 1
     - 129.468
     - 118.716
   * - ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - north
     - 3
     - 144.732 to 144.924
     - 132.732 to 132.924
   * - Ring
     - north
     - 18
     - 157.980 to 161.244
     - 144.876 to 147.852
   * - Scan
     - north
     - 35
     - 170.940 to 245.916
     - 156.732 to 225.612

The layers are those of the base, M4 and M6 on the west edge (189 and 137
pins) and on the east edge (190 and 148), and M5 on the north edge. The R
data pins, 146 on M4 and 110 on M6, stand out past the write data by
2.30 um below and 2.28 um above. The floorplan check allows 4.12 um on
either side, the room by which 128 pins two M6 tracks apart (16.38 um)
exceed the 12.26 um of the write data pins. It also requires the other R
pins above the data pins and the AR pins above every R pin.

17.6 Power grid and bumps
-------------------------

The grid is that of section 11, with the same layers, widths, pitches and
offsets over the smaller core, so the block has 29 M9 straps of each net
against 32 on the base. The bump array of section 11 is laid over the
derivative's die by the same rule, VDD from 12.5 um in both directions and
VSS set off by half a pitch, every 50 um. The bumps and feed points that
fall on the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Derivative
   * - VDD bump columns, x
     - 12.5 um to 212.5 um, 5
     - 12.5 um to 212.5 um, 5
   * - VDD bump rows, y
     - 12.5 um to 162.5 um, 4
     - 12.5 um to 112.5 um, 3
   * - VDD bumps and feed points
     - 20 and 120
     - 15 and 90
   * - VSS bump columns, x
     - 37.5 um to 237.5 um, 5
     - 37.5 um to 187.5 um, 4
   * - VSS bump rows, y
     - 37.5 um to 137.5 um, 3
     - 37.5 um to 137.5 um, 3
   * - VSS bumps and feed points
     - 15 and 90
     - 12 and 72
   * - Macro power for IR analysis, 8 x 6 mW + 3 mW
     - 51 mW
     - 51 mW

The VDD row at y = 162.5 um lies above the die's top (158.22 um), and the
VSS column at x = 237.5 um lies 0.062 um beyond its east edge, with no VSS
strap under its pads. Every other bump lies over two M9 straps of its net
and feeds each at three points, as on the base. The VSS bumps around the
base's worst point, the supply pins of the west TLB way, keep their places.
The macros count the same 51 mW and the cells are the same, fed from 25%
fewer VDD points and 20% fewer VSS points, so the margin of section 11 does
not carry over. The drop of each rail is estimated on the floorplan before
placement (``make GRADE=compact floorplan-drop``) and measured by the
derivative's sign-off run, and both are recorded with its runs.

17.7 Clock tree
---------------

The tree is built with the settings of section 12.1 from ``clk`` at the
centre of the north edge. The farthest row sites, at the south end of the
rows east of host cache way 1, lie 116.6 um across and 156.1 um down from
the pin, 272.6 um in all against 297.9 um on the base. The line buffer
channel, whose registers are the base's farthest sinks, stands in the band
here. In the placement of run r21 the farthest register is 242.4 um from
the pin, in the channel of the first TLB pair, against 279.0 um in the line
buffer channel of the base in run r19, 36.6 um nearer.

Each SRAM clock pin, which loads 25 fF (section 12.2), is driven by a
``BUFx12f`` of its own. As on the base, the macro clock pins leave the net
while the tree is built, and each macro then takes the net one level above
the ungated register leaf of its own clock that is nearest its clock pin,
with no two macros on the same leaf or the same net above one. The buffer's
input joins that net and its output drives the macro's clock pin alone. The
buffer is placed beside the pin, outside the pin face at the pin's height,
and is then legalized with the tree. The net above the leaf therefore
carries the buffer's input of 2.26 fF at SS in place of the macro's 25 fF,
and the macro pin sees 37.4 ps at SS on 30 fF (section 12.5), 18 ps within
the limit. A macro's clock passes one buffer more than on the base, as many
as the registers of the leaf beside it.

The insertion delay, skew and clock-path transitions of the derivative are
measured on its final layout and recorded with its runs.

17.8 What may change and what stays
-----------------------------------

The derivative may redo the implementation steps below, each with its
reason from a report.

* Outline and floorplan (sections 17.3 and 17.4).
* Macro placement, orientation and halos.
* Pin positions along each edge, with the order and layers kept
  (section 17.5).
* Power grid, and the bump feed points by the array rule of section 11.
* Placement, sizing and the threshold mix, within the SLVT share.
* Clock tree, within the limit of section 12.5.

The items below stay as in the base.

* The RTL, with ``WALK_SLOTS`` at 24, the synthesis and its netlist.
* The spare gate groups of section 14.1 and their kinds.
* The scan structure of section 13 and the clock-gating structure of
  section 2.
* The pin edges, pin order and pin layers of section 10.4.
* The targets of section 17.2 other than the outline and the starting
  utilization.
* The testbench, so that the derivative is judged by the same bench.

The derivative takes no ECO revision and has the same hand-off views as the
base.

17.9 Build
----------

The derivative is built from the files below. The stage scripts are shared
with the base.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - File or folder
   * - Design description
     - ``design_compact.json``, with the RTL files and testbench of
       ``design.json`` and the derivative's functional constraints
   * - Netlist
     - the base's synthesized netlist, ``build/synth/djembe_ptw.v``
   * - Base pin order
     - the DEF of the base's pin stage, ``build/flow/2_2_pins.def``, built
       before the derivative's floorplan
   * - Mode constraints
     - ``constraints/func_compact.sdc`` and
       ``constraints/shift_compact.sdc``, which read ``func.sdc`` and
       ``shift.sdc`` and then the limit in
       ``constraints/clock_transition.sdc``
   * - Flow stage settings
     - ``flow/settings_compact.tcl``, with the starting utilization, the
       line buffer's place and channel, the pin maps, the macro clock driver
       and the placement density
   * - Sign-off configuration
     - ``signoff/djembe_ptw_compact.toml``, which includes the derivative's
       limits (``signoff/djembe_ptw_compact.limits.toml``), its bump feed
       points (``signoff/djembe_ptw_compact.bumps.toml``) and the common
       settings (``signoff/djembe_ptw.common.toml``)
   * - Build folder
     - ``build/compact``, with make targets run as
       ``make GRADE=compact <target>`` or ``make compact-<target>``, for
       example ``final``, ``check-floorplan``, ``trial-route``,
       ``handoff`` and ``check-own``
   * - Sign-off
     - ``signoff run signoff/djembe_ptw_compact.toml``
   * - Hand-off views
     - ``build/compact/handoff/base``, listed in the Djembe-PTW Integration
       Notes, section 9

The floorplan and utilization checks take the starting utilization target
and the line buffer's place from the derivative's settings. The floorplan
check holds the line buffer mirrored in the band's south-east corner, one
halo above the row, with its channel at least 12.3 um and less than two
grid steps (0.864 um) more, every signal pin on its east face and no macro
in the channel. It also holds the row budget, the pin rules of section 17.5
and the base's pin order. The measured figures of the derivative, such as
slack, power, drop, insertion delay, skew, clock-path transitions and the
trial route, are recorded with its runs and not in this document.
