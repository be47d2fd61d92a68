=====================================
Cluster Snoop Filter Specification
=====================================

Design
======

The cluster snoop filter keeps an exact record of the lines that the eight
cores of one cluster hold. For each line it knows which cores hold it, which
core owns or forwards it, and whether it may be dirty. The server processor
carries twelve clusters and one filter in each.

The cluster interconnect sends each coherent request to the filter on one of
two request links. The filter hashes the line address to one of four slices,
looks the line up in that slice's directory and updates the entry. It then
answers with a probe to the cores, when a core can supply the data or must
give up its copy, or with a result to the home agent, when memory must supply
or accept the data. The filter never carries line data itself.

Each slice holds 256 sets of ``WAYS`` ways, so with eight ways the filter
tracks 8,192 lines. When a read misses and its set is full, the filter
displaces a victim and back-invalidates the victim's sharers. The block is
built in ASAP7 for a 0.9 GHz clock.

Normal operation is a stream of reads, evictions and write-backs. A read that
hits a line held by another core sends one forward probe, which also tells the
requester that its read has been ordered. A read that misses sends one
``READ`` result and an ``ORDER`` probe to the requester. An eviction or a
write-back updates the entry and, if dirty, sends one ``WRITEBACK`` result.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, estimate
     - Own cells, synthesized
     - Macros
   * - Top
     - ``snoop_filter``
     - 1
     - 15,000
     - 39,808
     - 2 ``fakeregfile_64x64`` (back-invalidation queues)
   * - Partition
     - ``sf_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 24,000
     - 13,054
     - ``WAYS`` ``fakeram_256x64`` (one per way)

The slice is hardened once and placed four times, with ``u_slice0`` at the
south. It is instantiated without parameter overrides, so all sizes live in
the package ``sf_pkg`` (``rtl/sf_pkg.sv``). The RTL works for ``WAYS`` of 6, 7
and 8. The slice logic came out at about half its estimate, and eight ways is
the value nearest the estimates, so ``WAYS`` stays 8. The top's own logic came
out at about 2.7 times its estimate, because its FIFOs, queues and victim
copies are built from flip-flops (see `Top`_). The floorplan below is sized
from these figures, which are those of the flow's synthesis in runs 010 and
011.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``WAYS``
     - 8
     - Ways per set, one SRAM each
   * - ``CORES``
     - 8
     - Cores of the cluster
   * - ``SETS``
     - 256
     - Sets per slice
   * - ``TAG_W``
     - 30
     - Tag width
   * - ``LINE_W``
     - 40
     - Line address width
   * - ``REQ_CREDITS``
     - 6
     - Request-class credits of each link
   * - ``RSP_CREDITS``
     - 2
     - Probe-response credits of each link
   * - ``PROBE_FIFO_DEPTH``
     - 8
     - Forward and ``ORDER`` probes buffered per slice at T2
   * - ``RESULT_FIFO_DEPTH``
     - 12
     - Home-agent results buffered per slice at T2
   * - ``BIQ_DEPTH``
     - 64
     - Entries of each back-invalidation queue
   * - ``TOP_SCAN_CHAINS``
     - 9
     - Scan chains at the top ports
   * - ``SLICE_SCAN_CHAINS``
     - 4
     - Scan chains of each slice

The top is divided into units by pipeline stage. Each unit is one module in
a file of the same name under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Place
   * - T0
     - ``sf_ingress`` (one per link)
     - West strip
   * - T1
     - ``sf_steer`` (one per slice), ``sf_victim_copy``
     - West strip
   * - T2
     - ``sf_collect`` (one per slice)
     - East strip
   * - Back-invalidation queue
     - ``sf_biq`` on ``sf_regfile_64x64`` (one per slice pair)
     - East strip
   * - T3
     - ``sf_probe_arb`` (one per slice pair), ``sf_ha_arb``
     - East strip
   * - Registers
     - ``sf_apb_regs``, ``sf_config_sync``, ``sf_status_sync``
     - North strip
   * - Shared
     - ``sf_fifo``, ``sf_sync2``, ``sf_reset_sync``, ``sf_clock_gate``
     - Where used

Slice ports
-----------

All slice outputs come from flip-flops. Requests and configuration enter
on the west side, and all lookup outputs leave on the east side.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, a registered copy of the top's synchronized reset
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable and clock-gate test enable. SRAM chip enables are
       held low while it is 1.
   * - ``scan_in``
     - in
     - ``SLICE_SCAN_CHAINS``
     - west
     - Chain inputs
   * - ``scan_out``
     - out
     - ``SLICE_SCAN_CHAINS``
     - west
     - Chain outputs, tied low in the RTL and stitched after synthesis
   * - ``req_valid``
     - in
     - 1
     - west
     - The T1 register holds a request
   * - ``req_opcode``
     - in
     - 3
     - west
     - Opcode
   * - ``req_core``
     - in
     - 3
     - west
     - Requesting core
   * - ``req_txn``
     - in
     - 8
     - west
     - Transaction tag
   * - ``req_set``
     - in
     - 8
     - west
     - Set index
   * - ``req_tag``
     - in
     - 30
     - west
     - Tag
   * - ``req_miss_core``
     - in
     - 3
     - west
     - Missed core of a probe miss
   * - ``req_reading``
     - in
     - 1
     - west
     - Reading flag of a probe miss
   * - ``cfg_way_mask``
     - in
     - ``WAYS``
     - west
     - 1 keeps a way out of allocation (bit 0 is ignored)
   * - ``cfg_inject``
     - in
     - 1
     - west
     - One-cycle pulse that arms one error injection
   * - ``cfg_inject_mask``
     - in
     - 64
     - west
     - Bits to flip in the next lookup write word
   * - ``init_done``
     - out
     - 1
     - west
     - Initialization has finished
   * - ``scrub_hold``
     - out
     - 1
     - west
     - T1 must not issue to this slice
   * - ``err_corrected``
     - out
     - 1
     - west
     - Pulse, one correctable error taken
   * - ``err_uncorrected``
     - out
     - 1
     - west
     - Pulse, one uncorrectable error taken
   * - ``out_valid``
     - out
     - 1
     - east
     - A lookup has finished (one pulse for each request taken)
   * - ``out_class_rsp``
     - out
     - 1
     - east
     - That lookup was of the probe-response class
   * - ``probe_valid``
     - out
     - 1
     - east
     - Forward or ``ORDER`` probe
   * - ``probe_type``
     - out
     - 2
     - east
     - ``ORDER``, ``FWD_S`` or ``FWD_U``
   * - ``probe_targets``
     - out
     - 8
     - east
     - Target vector
   * - ``probe_forwarder``
     - out
     - 3
     - east
     - Forwarder, 0 for ``ORDER``
   * - ``result_valid``
     - out
     - 1
     - east
     - Main result
   * - ``result_redirect``
     - out
     - 1
     - east
     - The main result is a ``READ`` produced by a ``PMISS``
   * - ``result_type``
     - out
     - 3
     - east
     - ``READ`` or ``WRITEBACK``
   * - ``out_core``
     - out
     - 3
     - east
     - Requester of the lookup
   * - ``out_txn``
     - out
     - 8
     - east
     - Transaction tag of the lookup
   * - ``out_set``
     - out
     - 8
     - east
     - Set of the lookup (also the victim's and the error's set)
   * - ``out_tag``
     - out
     - 30
     - east
     - Tag of the lookup
   * - ``victim_valid``
     - out
     - 1
     - east
     - A victim was displaced
   * - ``victim_tag``
     - out
     - 30
     - east
     - Victim tag
   * - ``victim_sharers``
     - out
     - 8
     - east
     - Victim sharer vector
   * - ``victim_owner``
     - out
     - 3
     - east
     - Victim owner or forwarder
   * - ``victim_dirty``
     - out
     - 1
     - east
     - Victim state was ``UD`` or ``SD``
   * - ``error_valid``
     - out
     - 1
     - east
     - An uncorrectable error was taken (``ERROR`` result)
   * - ``error_way``
     - out
     - 3
     - east
     - Way of that error

The status outputs go west because T1 and the error counters use them.

Addresses and slices
====================

The line address ``L`` is 40 bits, physical address bits 45:6. The slice
number is a 2-bit XOR fold of the whole line address, including its two
lowest bits.

.. code-block:: text

   slice(L) = XOR over k = 0..19 of L[2k+1:2k]
   set      = L[9:2]
   tag      = L[39:10]
   L[1:0]   = slice(L) XOR (XOR over k = 1..19 of L[2k+1:2k])

A slice therefore works on tag and set only. T2 rebuilds bits 1:0 of a
victim's line address from the slice number with the last line above.

Directory
=========

Entry and word
--------------

An entry is 44 bits. The invalid entry is all zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 29:0
     - Tag
   * - 32:30
     - State
   * - 35:33
     - Owner, or forwarder in state ``SC``
   * - 43:36
     - Sharer vector, one bit per core

Each SRAM word holds one way's entry of one set. Bits 43:0 hold the entry and
bits 50:44 hold seven check bits of a systematic extended Hamming code
(SEC-DED). Bits 63:51 are written as zero and ignored on read, so an error in
them is neither detected nor counted.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
     - Sharers
   * - 0
     - ``I``
     - Invalid
     - Zero
   * - 1
     - ``UD``
     - Unique dirty
     - Only the owner
   * - 2
     - ``UC``
     - Unique clean
     - Only the owner
   * - 3
     - ``SD``
     - Shared with a dirty owner
     - Include the owner
   * - 4
     - ``SC``
     - Shared clean, the owner field names the forwarder
     - Include the forwarder

Codes 5 to 7 read as invalid. An entry is valid when its state is 1 to 4 and
its word has no uncorrectable error. A valid entry always has at least one
sharer.

Hand-off
--------

Two functions define the hand-off of the owner role. ``next(c, v)`` is the
lowest-numbered set bit of vector ``v`` above core ``c``, wrapping round to 0,
with ``c`` itself excluded. ``remove(m)`` takes core ``m`` out of an entry:

1. Bit ``m`` of the sharers is cleared.
2. If no sharer is left, the entry becomes the invalid entry.
3. Otherwise, if ``m`` was the owner, the owner becomes
   ``next(m, sharers)`` and ``SD`` becomes ``SC``.
4. Any other state is unchanged.

When the forwarder reports a clean eviction, the role therefore passes to the
next sharer. When a dirty owner evicts, its data goes to memory and the line
becomes shared clean.

Lookup
------

A request with opcode ``op``, core ``c``, transaction tag ``t`` and line ``L``
is looked up in set ``L[9:2]`` of slice ``slice(L)``. It hits when a way holds
a valid entry with the tag ``L[39:10]``. The table gives the outcome. A probe
always carries ``c`` as its requester and ``t`` as its transaction tag, and a
result carries ``c``, ``t`` and ``L`` unless the table says otherwise. The
target vector of every forward probe includes ``c``, and the table gives it in
full.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Op
     - Hit, ``c`` is not the owner
     - Hit, ``c`` is the owner
     - Miss
   * - ``RDS``
     - Probe ``FWD_S`` with the owner as forwarder and targets
       ``{owner, c}``. ``c`` joins the sharers. ``UC`` and ``SC`` become
       ``SC`` with ``c`` as forwarder. ``UD`` and ``SD`` become ``SD`` with
       the owner unchanged.
     - No change. If another core is a sharer, probe ``FWD_S`` with
       ``s = next(c, sharers)`` as forwarder and targets ``{s, c}``.
       Otherwise result ``READ`` and probe ``ORDER``.
     - Allocate ``UC`` with owner ``c`` and sharers ``{c}``. Result
       ``READ`` and probe ``ORDER``.
   * - ``RDU``
     - Probe ``FWD_U`` with the owner as forwarder and targets
       ``sharers | {c}``. The entry becomes ``UD`` with owner ``c`` and
       sharers ``{c}``.
     - The entry becomes ``UD`` with owner ``c`` and sharers ``{c}``. If
       ``sharers & ~c`` is not zero, probe ``FWD_U`` with forwarder
       ``next(c, sharers)`` and targets ``sharers``. Otherwise result
       ``READ`` and probe ``ORDER``.
     - Allocate ``UD`` with owner ``c`` and sharers ``{c}``. Result
       ``READ`` and probe ``ORDER``.
   * - ``EVC``
     - ``remove(c)`` if ``c`` is a sharer. No output.
     - ``remove(c)``. No output.
     - No output.
   * - ``EVD``
     - ``remove(c)`` if ``c`` is a sharer. Result ``WRITEBACK``.
     - ``remove(c)``. Result ``WRITEBACK``.
     - Result ``WRITEBACK``.
   * - ``WB``
     - No change. Result ``WRITEBACK``.
     - ``UD`` becomes ``UC`` and ``SD`` becomes ``SC``, with owner ``c``.
       Result ``WRITEBACK``.
     - Result ``WRITEBACK``.
   * - ``PMISS``
     - With the reading flag at 0, ``remove(m)`` for the missed core ``m``,
       whether or not ``m`` is the owner. With the flag at 1, no change.
       Result ``READ`` for ``c`` and ``t``, with no probe.
     - As in the column to the left.
     - Result ``READ`` for ``c`` and ``t``, with no probe.
   * - ``PWB``
     - No change. Result ``WRITEBACK``.
     - No change. Result ``WRITEBACK``.
     - Result ``WRITEBACK``.
   * - 7
     - No change, no output.
     - No change, no output.
     - No output.

A requester that is itself the recorded owner or forwarder has dropped its
clean copy silently. It gets no probe and keeps its sharer bit, and its read
goes to another sharer as forwarder or else to the home agent. Without this
rule the filter would probe the requester, which would answer ``PMISS`` and
lose its sharer bit while it caches the line again.

Every ``RDS`` and ``RDU`` lookup therefore sends exactly one probe, a forward
probe or an ``ORDER`` probe. The ``ORDER`` probe has type 0, the target vector
``{c}``, forwarder 0 and dirty bit 0, and carries ``L``, ``c`` and ``t``.

Only ``RDS`` and ``RDU`` misses allocate. The probe-response class
(``PMISS`` and ``PWB``) never allocates.

A lookup writes its set when it hits with any opcode except ``PWB``, 7 and a
``PMISS`` with the reading flag set, or when it allocates. It writes one way,
the hit way or the allocated way, even when the entry does not change. An
``RDS`` or ``RDU`` hit touches the pseudo-LRU tree with the hit way, and an
allocation touches it with the allocated way. Nothing else changes the tree.

Order markers and probe misses
------------------------------

The directory changes when the lookup is made, but the fill of a read comes
later, from the forwarder or from memory. A core therefore needs to know when
its read has been ordered at the filter, so that it can tell a probe that
predates its read from one that follows it. The probe that names a core as
requester does this. To the requester a forward probe or an ``ORDER`` probe is
only an order marker, and the requester is never the forwarder. A ``READ``
that a ``PMISS`` produces gets no ``ORDER`` probe, because its requester has
already seen the forward probe.

A forwarder that no longer holds the line answers ``PMISS``. It sets the
reading flag (request-flit bit 57) when it has a read of its own for the line
pending that is not yet ordered. That read is looked up after the lookup that
sent the probe and leaves the forwarder listed in the entry, so the ``PMISS``
must not remove it. Without the marker and the flag, two cores could wait
for each other. In the failing case core ``f``, the recorded forwarder,
drops the line and reads it again, while the read of core ``c`` is looked up
first and forwarded to ``f``. The read of ``f`` is then forwarded to ``c``.
Core ``f`` would hold the probe until its own fill had come, and that fill
waits for ``c``, whose own fill waits for ``f``. With the marker, ``f`` sees
the probe for ``c`` before its own read is ordered, answers ``PMISS`` at once
with the flag set, and ``c`` is filled from memory. A forwarder whose read is
already ordered waits for its fill and then serves the probe. The
*Cluster Snoop Filter Interface*, section Assumptions on the neighbours,
states these rules for the cores.

Allocation and pseudo-LRU
-------------------------

The candidate ways are those whose ``WAY_MASK`` bit is 0. Bit 0 of the mask
always reads 0, so way 0 is always a candidate. A masked way still hits and is
still updated, and the mask only keeps it out of allocation. If a candidate
way holds no valid entry (state ``I``, a code from 5 to 7, or an uncorrectable
error), the lowest-numbered such way is allocated and there is no victim.
Otherwise the pseudo-LRU tree chooses the way among the candidates, and the
entry it holds becomes the victim.

Each set has a tree of ``WAYS`` - 1 bits, defined recursively. A node
``node(lo, n)`` covers ``n`` ways from way ``lo``. With ``n`` > 1 it has one
bit, a left child ``node(lo, ceil(n/2))`` and a right child
``node(lo + ceil(n/2), floor(n/2))``. The root is ``node(0, WAYS)``. Bits are
numbered in pre-order, that is the root first, then the whole left subtree,
then the right subtree. A bit of 0 points to the left, and a bit of 1 to the
right.

.. list-table::
   :header-rows: 1

   * - Bit
     - ``WAYS`` = 8
     - ``WAYS`` = 7
     - ``WAYS`` = 6
   * - 0
     - ways 0-3 / 4-7
     - ways 0-3 / 4-6
     - ways 0-2 / 3-5
   * - 1
     - ways 0-1 / 2-3
     - ways 0-1 / 2-3
     - ways 0-1 / 2
   * - 2
     - way 0 / way 1
     - way 0 / way 1
     - way 0 / way 1
   * - 3
     - way 2 / way 3
     - way 2 / way 3
     - ways 3-4 / 5
   * - 4
     - ways 4-5 / 6-7
     - ways 4-5 / 6
     - way 3 / way 4
   * - 5
     - way 4 / way 5
     - way 4 / way 5
     -
   * - 6
     - way 6 / way 7
     -
     -

The victim walk starts at the root. At each node it goes to the side that the
bit points to, unless that side holds no candidate, and then it goes to the
other side. ``touch(w)`` sets the bits on the path to way ``w`` so that it
points away from ``w``. Initialization clears all bits to 0.

Victims and back-invalidation
-----------------------------

A victim always has live sharers, because an entry with no sharer is invalid.
Each victim therefore produces a ``BINV`` probe with the victim's sharers as
targets, its owner in the forwarder field, and the dirty bit set when its
state was ``UD`` or ``SD``. The probe waits in the back-invalidation queue of
the slice pair (queue 0 for slices 0 and 1, queue 1 for slices 2 and 3).

A victim that may be dirty (``UD`` or ``SD``) also produces a ``BINV`` result
for the home agent with its owner, sharers and line address. This result is
formed in S4 and leaves through the slice's result FIFO right behind the
lookup's main result, so it reaches the home agent ahead of any later result
for that line.

Two rules keep a queued ``BINV`` probe ahead of later probes for its line:

1. Beside T1, a copy of each queued victim holds its slice bit, set and tag
   bits 5:0. A request of the request class that matches a valid copy is held
   at T1 until that ``BINV`` probe has left the probe port register. The
   round-robin pointer then moves, so the other link's request can go. A
   false match (equal low tag bits) only delays a request. Probe responses are
   never held.
2. The copy is loaded through registers after the victim reaches T2, so a few
   later lookups of the slice pass T1 unchecked. T2 therefore keeps the
   slice's last four victims (set, tag and queue slot). Each probe that enters
   the slice's probe FIFO is compared with them at once, and a match stores
   the victim's queue slot with the probe. At T3 the probe then waits until
   that slot has left. Note that the check is not repeated at T3, because the
   history may have moved on by the time the probe reaches the head.

The copy of a victim holds requests from eight cycles after its own lookup
was issued at T1. It takes one cycle more when that lookup had a slot wait,
and one more when the other slice's victim is written into the queue first. A
slice takes at most one request every two cycles, so at most four later
lookups pass T1 unchecked, and four history entries cover them.

A third rule keeps a ``BINV`` probe behind the older probes of its slice. Each
queue entry stores a sequence stamp of its slice's probe FIFO, taken when the
victim reaches T2, and the entry leaves only after every probe that the FIFO
held at that time has left. Waiting behind an older probe of another line only
delays it. A probe from the FIFO waits only for an older ``BINV`` probe, and a
``BINV`` probe only for older probes from the FIFO, so the two waits never
form a cycle.

A queue whose head may leave takes every fourth cycle of its probe channel,
every second cycle when more than 48 entries are in use, and any cycle that
neither slice wants.

Slice pipeline
==============

Each slice alternates read slots and update slots. A read slot reads one set
from all ways, and the update slot three cycles later writes at most one way
of that set. The slice therefore takes at most one request every two cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 accept
     - The request crosses from the T1 register into the slice input
       register. If the next cycle is an update slot, the request waits there
       one cycle.
   * - S1 read
     - The input register drives the set index to all SRAMs (chip enable 1,
       write enable 0). The pseudo-LRU bits of the set are read.
   * - S2 correct
     - Each way's word is corrected and checked by its own SEC-DED decoder,
       and the results are registered.
   * - S3 match
     - The write of the previous cycle is forwarded into the matching way, and
       errors are selected after that. Tags are compared and the hit or victim
       way is chosen.
   * - S4 update
     - The next entry is computed, encoded and written. The pseudo-LRU bits
       are updated. Probe, results and victim are loaded into the output
       register at the east side.

Each SRAM has a separate chip enable and write enable. In an update slot all
SRAMs receive one write word, and only the selected way writes.

A read and the write of the same lookup are three cycles apart, so the next
read of the same set, two cycles later, still returns the old word. S3 then
takes the entry from the write register (set, way, the 44-bit entry before
encoding, and the pseudo-LRU bits written). A way that is forwarded carries
no error. Because the forwarded entry is the one before encoding, bits flipped
by ``ERR_INJECT`` reach only the SRAM. A scrub write forwards only its entry,
because a scrub does not change the pseudo-LRU bits.

A request on the slice input in cycle ``k`` gives its outputs on the slice
output register in cycle ``k`` + 5, or ``k`` + 6 after a slot wait. T1 does
not need to know the slot phase.

After reset each slice initializes itself. It writes the encoded invalid
entry into all ways of one set in each update slot and clears that set's
pseudo-LRU bits. The 256 sets take 512 cycles, and ``init_done`` rises at the
end.

Top pipeline
============

.. list-table::
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Stage
     - pins, T0
     - T1
     - S0
     - S1
     - S2
     - S3
     - S4
     - T2
     - T3
     - probe on pins

A request flit on the input pins in cycle 0 puts its probe on the output
pins in cycle 9, or in cycle 10 after a slot wait. Four of these cycles are
the top's (T0, T1, T2, T3) and five or six are the slice's. A home-agent
result leaves on the same schedule.

T0 ingress
   Each link has a port register that is loaded every cycle. In cycle 1 the
   flit is hashed to its slice and written into the queue for its slice and
   class, unless T1 takes it straight from the port register in that cycle.
   T1 does so when the queue is empty. Each link has four request queues of
   ``REQ_CREDITS`` entries and four probe-response queues of ``RSP_CREDITS``
   entries. A link's credits cover its four queues of a class together, so a
   request for a busy slice does not block one for an idle slice.

T1 steer
   Each slice has one request register, loaded by an arbiter over four
   candidates (two links, two classes). Probe responses go first, round robin
   between the links, then requests, round robin between the links. T1
   issues to a slice at most once in two cycles, not while the slice
   asserts ``scrub_hold``, and holds requests that match a queued victim.
   T1 also needs internal credits (see `Buffering and credits`_). Its output
   runs to the slice through buffers only.

T2 collect
   One ``sf_collect`` per slice sits in the east strip. The slice output lands
   at the end of cycle 7 in a probe FIFO and a result FIFO. The result FIFO
   takes the main result and then the ``BINV`` or ``ERROR`` result. Each
   result entry has one bit for the probe-miss mark, which is copied from
   ``result_redirect`` for the main result and is 0 for the others.
   ``sf_ha_arb`` sends it as home-agent flit bit 57. The
   victim's ``BINV`` probe goes towards the pair's queue with the sequence
   stamp of the slice's probe FIFO. T2 completes bits 1:0 of the victim's
   line address, keeps the victim history and checks each entering probe
   against it.

T3 output
   For each slice pair, ``sf_probe_arb`` chooses among the two slices' probe
   FIFOs (round robin) and the pair's queue. A FIFO's head waits while the
   victim slot stored with it is still queued, and the queue's head waits
   for the older probes of its slice. ``sf_ha_arb`` serves the four result
   FIFOs round robin. Both need a credit of their channel, and both load the
   port registers.

Anything that crosses between the west strip and the east strip goes through
registers, including the internal credits that return from T2 to T1.

Errors and scrub
================

Every lookup takes errors by the rules below, whatever its opcode. S2
corrects and checks each way's word. In S3, after forwarding, one error
``e`` is selected from the ways whose words had a single-bit (correctable) or
double-bit (uncorrectable) error. If the way that this lookup writes had an
error, ``e`` is that way. Otherwise ``e`` is the lowest-numbered way with an
error. Masked ways count too. An uncorrectable word is treated as an invalid
entry, and a corrected word is used as valid.

Error ``e`` is taken in two cases, unless the scrub register holds a pending
scrub of the same set and way:

* ``e`` is the way that this lookup writes.
* The scrub register is empty, and the error is correctable or the lookup
  has no victim.

A lookup therefore never produces both a ``BINV`` result and an ``ERROR``
result. Taking an error has these effects:

1. It is counted once, in ``ERR_CORRECTED`` or ``ERR_UNCORRECTED``. Both
   counters are 32 bits, saturate, and count over all slices.
2. An uncorrectable error produces an ``ERROR`` result after the lookup's main
   result. The ``ERROR`` result of a lookup without a main result is its only
   result.
3. If ``e`` is not the way written by this lookup, the scrub register is
   loaded with the set, the way ``e`` and the corrected entry, or the invalid
   entry for an uncorrectable word.

The written way is selected first because its write replaces the word. An
uncorrectable error there would otherwise be lost without a count or an
``ERROR`` result whenever a lower way also had an error.

An error that is not taken is left for a later read. The scrub register
writes in the next update slot that has no lookup write, and its write is
forwarded like a lookup write. While the scrub register is valid, it is also
a forwarding source in S3, below the write register: a lookup of its set
takes the held entry for its way in place of the SRAM word and sees no error
there. A set and way held in the scrub register is therefore never taken
again, so each error is counted and reported once, and a second bit flip in
the waiting word cannot make a later lookup treat the entry as lost. A lookup
that writes that set and way cancels the scrub, and any other lookup of the
set leaves the pending scrub alone.

After the scrub register has waited 16 cycles, the slice asserts
``scrub_hold``. T1 then issues nothing to that slice, which frees the next
update slot, and the hold drops once the scrub has written.

``ERR_INJECT`` flips the chosen bits of the next lookup write word (the
64-bit encoded word) of the chosen slice, once for each arming.
Initialization and scrub writes are not affected. A flip in bits 50:0 is
detected at the first read of that way that is not forwarded, unless the way
has been written again before. A flip in bits 63:51 is never detected.

Buffering and credits
=====================

No slice ever stalls. Once T1 has issued a request, the slice finishes it in
five or six cycles and its outputs always find room at T2. T1 ensures this by
internal credits, which it holds for each slice and each queue:

.. list-table::
   :header-rows: 1

   * - Issued item
     - Probe FIFO
     - Result FIFO
     - Queue
   * - Request
     - 1 reserved
     - 3 free needed, 2 reserved
     - 1 reserved
   * - Probe response
     - none
     - 2 reserved
     - none

A request reserves room for one probe (forward or ``ORDER``), two results (the
main result and a ``BINV`` or ``ERROR`` result) and one ``BINV`` probe. It
also needs a third free result entry that it does not take, which stays free
for a probe response. T2 returns the reservations that the lookup did not use.
The queue credits are shared by the two slices of a pair, and there are
somewhat fewer than 64 because writes into the queue are staged.

When an output channel stalls, its FIFOs fill and T1 runs out of the
matching credits. T1 then stops issuing to that slice and the link queues
fill. T0 returns a request credit only when T1 takes a flit, so the request
credits stop next and the sender stops. A stall therefore stops the issue at
T1 and then the request credits, and never a slice pipeline.

Probe responses keep moving through such a stall. With a single class the
block could deadlock. In the failing case probe channel 0 has all its credits
held by forward probes to cores that must answer ``PMISS``, the request queues
fill with requests for slice 0, T1 stops, no request credit returns, and no
``PMISS`` can be sent. Here probe responses are a second class on each link,
with separate queues and credits, and T1 serves them first. Their credits do
not depend on ``CTRL.ENABLE``. A probe response needs no probe FIFO entry and
no queue entry, only result FIFO entries, and those drain to the home agent,
which is assumed to accept results without waiting for the filter. Requests do
not take the last free result entry, so a waiting probe response is next to
issue once two entries are free. The cores can then answer their forward
probes and return probe credits, and the forward probes behind them move
again.

Throughput and latency
======================

Each slice takes one request every two cycles, so the four slices sustain
two lookups per cycle. The home-agent channel carries one result per cycle,
and a miss always needs one. The block therefore sustains two lookups per
cycle while at most one lookup per cycle needs a result. A stream of misses
alone runs at one lookup per cycle at most, and at less when victims that may
be dirty add ``BINV`` results. Each miss also sends an ``ORDER`` probe, which
the two probe channels carry at that rate.

Without contention a request takes nine cycles from the input pins to its
probe or result on the output pins, or ten after a slot wait, as the cycle
table in `Top pipeline`_ shows.

The throughput figure is measured on the following workload. Both links send a
request in each cycle in which they hold a credit. Link 0 sends to slices 0,
1, 2, 3, 0 and so on, and link 1 to slices 2, 3, 0, 1. Half of the requests
are ``RDS`` hits to lines held by another core (one probe each), a quarter are
``EVC`` of held lines (no output) and a quarter are ``WB`` (one result). The
mix allocates nothing, so there are no victims. The testbench prints these
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured on
     - Limit
   * - ``lookups_per_cycle``
     - The workload, accepted flits per cycle over the window
     - At least 2.0
   * - ``slice_lookups_per_cycle``
     - The workload, lowest rate of any slice
     - At least 0.5
   * - ``req_to_probe_cycles``
     - Isolated ``RDS`` hits in both slot phases, worst case
     - At most 10
   * - ``slice_req_to_probe_cycles``
     - The same, less the four top cycles
     - At most 6
   * - ``miss_lookups_per_cycle``
     - A stream of ``RDS`` and ``RDU`` misses with victims
     - Reported

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size
     - Ports
   * - ``fakeram_256x64``
     - One way of 256 sets
     - ``WAYS`` per slice
     - 16.72 x 42 um
     - One read-write port
   * - ``fakeregfile_64x64``
     - Back-invalidation queue
     - 2 at the top
     - 8.36 x 28 um
     - One read port, one write port

Each SRAM sits behind a wrapper (``sf_sram_256x64``, ``sf_regfile_64x64``)
that holds its enables low while ``scan_en`` is 1. The kit's Liberty views
are typical only (218 ps clock to output and 50 ps setup for
``fakeram_256x64``), so their timing carries a 10% derate. The project uses
its simulation models under ``models/``. The kit's model of
``fakeram_256x64`` ORs each write into the old word, which after
initialization would leave every zero bit unknown, and its model of
``fakeregfile_64x64`` has other ports than its LEF.

A queue word holds one ``BINV`` probe and the sequence stamp of its slice's
probe FIFO. The probe fields are the line address (40 bits), targets (8),
owner (3) and dirty bit (1).

Clocks, resets and modes
========================

``clk`` drives the slices and most of the top. ``pclk``, asynchronous to
``clk``, drives the APB registers only. The configuration (``CTRL``,
``WAY_MASK`` and the ``ERR_INJECT`` fields) crosses to ``clk`` as one word by
a request and acknowledge handshake, together with one-shot bits for the
events (an arming and the two counter clears). A transfer starts after each
APB write to a configuration register and whenever the ``clk`` side asks for
one. The error counts and ``STATUS`` cross back by a continuous snapshot
handshake. Each synchronizing flop pair is an ``sf_sync2``.

The events are one-shot bits rather than toggles to avoid false events after
a reset. A toggle that is reset on one side only differs from its copy on the
other side, so a reset of ``pclk`` alone would arm an injection or clear a
counter. A one-shot bit that a ``presetn`` reset cuts short is lost, so that
reset can lose an event but never create one.

Both ends of each handshake are reset by ``presetn`` alone, because a
handshake that is reset at one end only leaves the other end in mid-transfer.
The request, the acknowledge and their synchronizers on the ``clk`` side take
a copy of ``presetn`` synchronized on ``clk`` (``u_apb_reset_clk``). A reset
of ``rst_n`` alone therefore leaves both handshakes running, and a transfer
in flight when it starts ends once, with the word that it started with. The
``clk`` side drops the events of the first configuration transfer that it
takes after an ``rst_n`` reset, because that transfer can carry armings
written before or during the reset. It starts no status snapshot while
either reset is asserted, so the status copy keeps its value until a snapshot
from after the reset has crossed.

``rst_n`` and ``presetn`` are asynchronous and active low. ``rst_n`` passes
through a two-flop synchronizer on ``clk``, and ``presetn`` through one on
``pclk`` and one on ``clk``. Each is then used as a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous reset. Behind the
``rst_n`` synchronizer the reset is registered once more, in three copies.
The west copy (``core_reset_west_n``) serves T0, T1, the victim copies, the
error counters and the received configuration. The east copy
(``core_reset_east_n``) serves T2, the queues and T3, and the third copy
serves the slices. The reset therefore crosses the die between registers
only, and every ``clk`` register of the top and the slices leaves reset at
the same edge. ``test_mode`` makes every reset synchronizer pass its raw pin,
and the copies then register the pin.

A reset of one domain alone leaves the other running:

``clk`` reset alone
   All ``clk`` state is lost, including queued and in-flight
   requests, credits, counters, an armed injection, and the directory, which
   is initialized again. The APB registers keep their values. When the
   ``clk`` side leaves reset it asks for a transfer of the whole
   configuration, so the configuration in use equals what the registers read
   back. That transfer arms nothing. The ``clk`` side returns no request
   credit until the slices have initialized and the configuration has
   arrived.

``pclk`` reset alone
   The registers return to their reset values. After the reset the ``pclk``
   side transfers that default configuration, and the ``clk`` side uses it
   from then on. Traffic continues and the directory is kept.

What the ports show during and after each reset is specified in the
*Cluster Snoop Filter Interface*, section Resets.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``sf_clock_gate``. Their
test enable is ``scan_en``, so every flip-flop shifts. Full scan is inserted
after synthesis. Each slice has four chains on its scan ports. The top has
nine, eight ``clk`` chains that each carry their own top flip-flops and two
slice chains, and one ``pclk`` chain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - Both 10 ns

Floorplan
=========

The outlines below are those of the routed levels (runs 010 and 011). The
slice is sized from the cells that synthesis and placement gave, not from the
estimate, and the top from the slice.

Top
---

The routed top is 365 x 354 um (run 011). A column of the four slices stands
in the middle, ``u_slice0`` at the south and ``u_slice3`` at the north, with
plain channels of 10 um between them. Every slice is placed R0, with requests
on the west and outputs on the east.

A west strip of 100 um holds T0, the T1 registers and the victim copy. An
east strip of 100 um holds T2, the arbiters, the port registers and the two
queue SRAMs, with queue 0 beside slices 0 and 1 and queue 1 beside slices 2
and 3. A north strip of 25 um above the column holds the APB registers, the
synchronizers and the test logic. The top's own cells take 7,897 um2 after
routing, about 11% of the strips, whose size follows from the square outline
and the pin edges. Their unused area is filled with decap cells against
supply noise.

The outline is summed from the routed slice, 160.272 x 73.44 um (see
`Derived sizes`_). The slice's own core margins of 1.08 um lie inside that
outline, so they do not enter the sum.

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - Height (um)
   * - Slice column, four slices and three channels of 10 um
     - 160.272
     - 4 x 73.44 + 3 x 10 = 323.76
   * - West and east strips
     - 2 x 100
     -
   * - North strip
     -
     - 25
   * - Core margins of 2.16 um
     - 2 x 2.16
     - 2 x 2.16
   * - Sum
     - 364.592
     - 353.08
   * - Die, rounded up to whole microns
     - 365
     - 354

The top's own logic was estimated at 15,000 cells, and the flow synthesized
it to 39,808 standard cells in run 011, about 2.7 times the estimate. The
table below counts the cells by unit. It comes from
``flow/scripts/unit_cells.sh``, run on the RTL of commit ``11f9f7c``. The
script synthesizes the top as the flow does but keeps the hierarchy, with the
slices as black boxes. Its 39,580 cells are 0.4% fewer than the 39,751 of the
flow's flat netlist in run 023, because the script maps each module on its
own. Both have 9,818 flip-flops, and the flat netlist, sorted by register name, has the same
number in each unit. You can repeat the count with the script in about
80 seconds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Share of cells
   * - T2 collect, four (``g_slice[*].u_collect``)
     - 17,072
     - 5,208
     - 43.1%
   * - T0 ingress, two (``u_ingress0``, ``u_ingress1``)
     - 9,165
     - 1,292
     - 23.2%
   * - T1 victim copies, two (``g_pair[*].u_victim_copy``)
     - 6,101
     - 2,186
     - 15.4%
   * - T1 steer, four (``g_slice[*].u_steer``)
     - 2,432
     - 272
     - 6.1%
   * - T3 probe arbiters, two (``u_probe_arb0``, ``u_probe_arb1``)
     - 1,372
     - 176
     - 3.5%
   * - Back-invalidation queues, two, with their register-file wrappers
       (``g_pair[*].u_biq``)
     - 999
     - 278
     - 2.5%
   * - T3 home-agent arbiter (``u_ha_arb``)
     - 749
     - 66
     - 1.9%
   * - Configuration and status synchronizers (``u_config_sync``,
       ``u_status_sync``)
     - 450
     - 203
     - 1.1%
   * - Error counters (``u_error_counters``)
     - 443
     - 70
     - 1.1%
   * - APB registers (``u_regs``)
     - 354
     - 57
     - 0.9%
   * - Clock gates, every ``sf_clock_gate``
     - 254
     - 0
     - 0.6%
   * - Reset synchronizers (``u_core_reset``, ``u_apb_reset``,
       ``u_apb_reset_clk``)
     - 30
     - 6
     - 0.1%
   * - Rest, the top module's own cells
     - 159
     - 4
     - 0.4%
   * - Total
     - 39,580
     - 9,818
     - 100%

Collect, ingress and the victim copies hold 82% of the cells and 88% of the
flip-flops, because their storage is built from flip-flops: each collect
holds a probe FIFO of 8 entries and a result FIFO of 12 (1,302 flip-flops),
each ingress the request and probe-response queues of its link (646), and
each victim copy 64 entries (1,093). The flow then removes the 2,871 buffers
of synthesis, puts 386 buffers on the ports and repairs timing, and in run
011 the routed top had 49,631 standard cells, among them 10,325 timing-repair
buffers and 2,153 clock buffers and inverters. Scan replacement turns every
flip-flop into an ``SDFHx1`` scan flip-flop, which raises the sequential area
from 2,863 to 3,579 um2 without adding cells.

The request links enter in the middle of the west edge. Probe channel 0
leaves in the south quarter of the east edge, next to slices 0 and 1, and
probe channel 1 in the north quarter. The home-agent channel leaves in the
middle of the east edge, and the 70 um of edge south of it is kept free of
other pins for the second stepping. APB, test, clocks and resets use the
north edge. Each slice is then one hop from the ingress and from the egress.

Four slices of about 2:1 stacked without wide strips would give a top of
about 1:2. A 2 x 2 grid would be 2:1 the other way and would make half of the
requests and probes cross a slice. The column with wide strips keeps both the
square outline and the data flow.

Slice
-----

The slice is 160.272 x 73.44 um, about 2.2:1. Its width is set by the SRAM
row and its height by the utilization target. Its SRAMs stand in one row
along the north edge as four mirrored pairs, each placed MY then R0. The
macros have all their pins on the left edge (M4), so the two macros of a pair
face one pin channel. Pin channels are kept free of standard cells by
placement blockages, because rows narrower than 14 um beside a macro get no
taps. The logic lies in one band below the row. The request pins and S0 sit
at its west end, the correction, match and update cone under the middle of
the row, and the output register at its east end.

Derived sizes
-------------

SRAM row
   The eight macros are 8 x 16.72 = 133.76 um wide. Neighbouring pairs stand
   back to back, because the macros carry no pins on their right edges. The
   die is 371 steps of 0.432 um wide, 160.272 um, so that it stays on the site
   grid and the M4 and M5 track grids wherever the top places it. With core
   margins of 1.08 um the core is 158.112 um wide. The remaining 24.35 um is
   shared by the four pin channels, 6.048 um each on the 0.144 um grid of the
   M3 and M5 tracks. A channel then offers 168 M3 tracks and 126 M5 tracks for
   the 278 signal pins of its pair, and M5 also passes over the macros, which
   block only M1 to M4. The row is 44 um tall with its lower halo, which
   leaves a logic band 27.24 um high.

Slice area
   Utilization is the routed standard-cell area, fill and taps aside, over
   the core area less the macros with their 2 um halos. The blocked pin
   channels count as free area. The slice was sized on its routed layout of
   run 008, 15,547 cells and 2,444 um2, about 16% more than at global
   placement, so at 53% it needs 2,444 / 0.53 = 4,610 um2 of free area. The
   row with its halos takes 149.92 x 44.04 = 6,603 um2, that is the core
   width less the 2.05 um of each channel between the halos. The core
   therefore needs about 11,200 um2, 71 um high. The die is 272 rows of
   0.27 um, 73.44 um, a multiple of 2.16 um so that it stays on the row and
   M4 track grids, and the core is 71.28 um high. That gives
   11,270 - 6,600 = 4,670 um2 of free area and 52.3% utilization after
   routing, or about 45.7% at global placement. The signed-off slice of
   run 010 has 16,353 cells and 2,503 um2 after its slew repair, 53.3% of the
   free area in the project's utilization check.

Top outline
   The flow sums the outline from the ``SIZE`` of the slice's abstract, as
   the table under `Top`_ does. It adds 1 um to each sum and truncates, which
   rounds 364.592 x 353.08 um up to 365 x 354 um, and asks for the core
   2.16 um inside each edge. The core snaps to 6,679 sites of 0.054 um and
   1,295 rows of 0.27 um, 360.666 x 349.65 um, and so leaves 0.39 um of width
   and 0.89 um of height beyond the strips and the column.

T1 to slice wire
   The slices stand 83.44 um apart along the column, so the farthest slice's
   request pins lie about 140 um south of the T1 registers at the middle of
   the west strip. With up to 100 um across the strip and 30 um into the
   slice, the longest T1 to S0 wire is about 270 um. At the platform's
   estimate for M5 (19.3 ohm/um and 0.17 fF/um) this wire has 5.2 kOhm and
   46 fF, an unrepeated delay of about 0.38 x 5.2 kOhm x 46 fF = 91 ps. With
   a few repeaters the path fits in the top's share of the cycle (see
   `Timing budgets`_). The wire from a slice's output register to T2 is
   shorter.

IR split
   The static drop limit is 3% per rail, and the drops of the two levels add
   at a slice cell. The slice's M5 straps are its supply pins along their
   whole length, and the top's M6 straps, 5.4 um apart, cross every slice and
   join them at each crossing. The slice's current therefore flows at most
   about 2.7 um along an M5 strap, and its own drop is expected to be small.
   Fed only at its edges, the slice would carry its current along the whole
   71.3 um of its 0.12 um straps, and its drop would be many times its
   share. The top carries the whole current from the pads across M9 and M8
   down to M6. The slice therefore holds 0.5% (3.2 mV at 0.63 V) and the top
   2.5% (15.8 mV). Sign-off's static analysis reads at most 0.16% on the
   slice (run 010) and 2.32% on the top (run 011).

Second stepping margins
   The second stepping raises the request input delay by 110 ps and the
   probe output delay by 60 ps. Every port is registered at the edge, so a
   port path is a flop, a buffer and a short wire, and already has several
   hundred picoseconds of slack. Sign-off of the first stepping must show at
   least 110 ps of setup slack on the request inputs and 60 ps on the probe
   outputs, so that the ECO changes no logic for them. Moving the home-agent
   pins 70 um south adds 70 um of wire to each of its paths (1.4 kOhm and
   12 fF), a few picoseconds, which re-buffering absorbs within the ECO's
   cell limits.

Power grid
==========

The SRAMs draw 3 mW each and the queue SRAMs 1.5 mW, so each slice's SRAMs
draw 24 mW and the block's 99 mW. Over a slice this concentrates in the
SRAM row along its north edge.

The slice routes signals on M1 to M5 and carries its supply up to M5. Its
cells get M1 and M2 rails, joined directly to vertical M5 straps 4.32 um
apart. There are no M4 straps, because they would cut the via stacks from M2
to M5. The M5 straps run across the whole slice, join the SRAMs' M4 supply
bars over the row, and are the slice's supply pins along their whole length.

The top routes signals up to M7 and keeps M8 and M9 for a supply mesh. Its
cells get M1 and M2 rails under straps on M5, M6 and M7, and the M8 and M9
mesh above them carries the supply pins. The top's M6 straps cross every
slice and join its M5 straps at each crossing, and each queue SRAM gets M5
straps over its M4 supply bars. The
channels between slices carry no cells, only straps and wires.

The top is fed at the pads of the chip's upper grid, 16 um square and 50 um
apart for each rail. Each feed point covers the M9 strap area under its pad,
and the grid is not fed from all straps. IR drop is judged at the
workload's power with these feed points.

Timing budgets
==============

Both levels close at SS 0.63 V 100 C for setup and at FF for hold, with 5%
derates on cells and nets early and late, a setup uncertainty of 33 ps and a
hold uncertainty of 8 ps on each clock. No slack may be negative. At most
25% of the cells of each level are SLVT, and LVT is unrestricted.

The top port budgets of both steppings, and their drivers and loads, are in
the *Cluster Snoop Filter Integration Notes*, section Port timing. Inside the
block the budgets are these:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - T1 register to slice input register (S0)
     - The top owns 60% of the cycle, for the T1 register and the wire to the
       slice pin. The slice owns the remaining 40%, from its pin to the input
       register through buffers only.
   * - Slice output register to T2
     - The slice owns 40%, from its output register to its pin. The top owns
       60% for the wire and the FIFO write.
   * - SRAM read (S1 to S2)
     - The derated clock to output is 240 ps, so about 840 ps remain for
       the wire to the decoders, the decode and the register setup.
   * - SRAM write (S4)
     - The write word must reach all SRAMs of the slice 55 ps (derated
       setup) before the clock.
   * - ``pclk`` and ``clk`` crossings
     - Data and handshake paths are bounded to one ``clk`` period by
       ``set_max_delay``, and have no hold check.
   * - ``rst_n``, ``presetn``
     - Asynchronous inputs into their synchronizers, bounded in the same
       way.

The slice's input and output delays are therefore 60% of the period in
``func``. In ``shift`` all ports of both levels are held to 50% of the 10 ns
period.

Second stepping
===============

The second stepping is the first stepping's routed top after one ECO for the
next stepping of the cluster interconnect. Its RTL, cells, slices, clock
tree and outline are those of the first stepping, it differs only in the
wiring of the home-agent nets, and it is signed off against the same
limits.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First stepping
     - Second stepping
   * - Request input delay (``req0_*`` and ``req1_*`` inputs) in ``func``
     - 500 ps
     - 610 ps
   * - Probe output delay (``probe0_*`` and ``probe1_*`` outputs) in ``func``
     - 500 ps
     - 560 ps
   * - Home-agent pins (``ha_valid``, ``ha_flit[63:0]``, ``ha_credit``)
     - Middle of the east edge
     - 69.984 um further south, on the same edge and layer and in the same
       order

The shift is 1,458 M4 tracks of 0.048 um, the whole number of tracks nearest
to 70 um, so every pin stays on its track. Every other budget, every other
pin and the ``shift`` mode stay as they are.

Constraints
-----------

The stepping's SDC is the first stepping's with one change, kept as a patch
in ``eco/``, which make applies to a copy. The first stepping's flow already
repairs against 610 and 560 ps in its own mode, and the patch makes ``func``
use them too. The locked port budgets of sign-off state the first stepping's
figures, so the stepping's SDC carries the new ones.

Measured start
--------------

Timed on the frozen start of run 021 (the first stepping's final database)
on its own extraction, with the stepping's SDC in ``func``, the worst setup
slack at SS is 159.1 ps on the request inputs, 329.1 ps on the probe
outputs, 457.1 ps on the home-agent outputs and 330.2 ps on ``ha_credit``,
and the worst hold slack at FF is 8.5 ps on the request inputs. The 66
home-agent nets run 2.5 to 29.5 um from their buffers to their pins. After
the move they run 68.3 to 98.1 um, mostly on M3, which costs the
home-agent outputs 52 ps of setup and ``ha_credit`` 47 ps, raises the worst
slew at a moved port from 93 to 250 ps at SS (the limit is 320 ps) and adds
at least 18 ps to every hold check of those ports.

The script
----------

The stepping is a metal-only change on the first stepping's masks. Only the
nets of the 66 home-agent ports are routed again, and every other wire and
via of the top, the clock nets' included, stays as it is on the first
stepping's final database (the frozen start). No cell is added, removed,
moved or resized, and the fill stays. ``eco/stepping_b.tcl`` runs on a copy
of that database as a variant of the top's flow (``make top-b``):

1. Time the start on its final extraction in ``func`` and ``shift`` at SS
   and FF, one session a mode and corner, with the stepping's SDC read after
   the parasitics, as sign-off reads it. Report the setup and hold slack of
   each port group, and for each of the 66 nets its routed length, the slew
   at its port and the slack of its path at SS and FF. These sessions write
   nothing, so no database or DEF comes from a session that has run the
   extractor.
2. Find the 66 home-agent ports by name, and stop unless each lies on the
   east edge and no other pin lies on that edge between the old and new
   positions. Move each pin south by the shift, with its own layer and size.
3. Remove the wires of the 66 port nets (each runs from its pin to the
   port's buffer) and write the database as DEF. In a scratch session read
   from that DEF, make every other net special, with or without wires, and
   turn each routed net's wire into special wiring: every segment with its
   extended ends, every via and every patch. The router treats special
   wiring as fixed shapes, which it neither moves nor rips up, and it
   routes only the 66 regular nets, globally and then in detail. It must
   end with no marker.
4. Copy the 66 nets' new wiring, operation by operation, into the moved
   copy of the first stepping's database, and compare it there with the
   scratch session's. Compare every other net's wiring with the start,
   step by step and word by word, and also as the DEF that the scratch
   session read, so that no held wire was lost on the way to the router.
   Measure the spacing between each new wire and every held wire of a net
   with a non-default rule (the clock tree's), since the router keeps only
   the layer's own spacing to special wiring. Stop on any difference, on
   a spacing under a rule's, or on a new wire in more than one piece.
5. Extract the result afresh and time it as in step 1. A slew or timing
   miss on a moved net is mended in metal only, once for each remedy in
   this order, with the passing nets held as special wiring: the missing
   nets are routed again on M4 and above, so that their run along the edge
   takes M5 or M7 and not the resistive M3, and then also with a rule of
   double spacing, which cuts their coupling. A rule of double width is no
   remedy here, since M2 to M7 take only rectangles and wider wires left
   joints that broke that rule. Steps 4 and 5 repeat after each remedy. The
   script has no metal remedy for a hold miss. A cell change would break
   the base layers, so a miss that metal does not mend is written to the
   run record and stays open, and the build goes on to the final report,
   GDS and sign-off.
6. Join the supplies and hand the database to the flow's final report and
   GDS steps. ``make views`` writes the stepping's own views.

The script stops on a fault of the method itself: a pin check, a router
marker, a held wire that differs, a spacing under a clock rule's, or a
splice that does not match.

What stays
----------

* Every cell keeps its master, place and orientation, the fill included,
  so the base layers are the first stepping's.
* Every wire and via other than those of the 66 home-agent nets stays, so
  the clock tree's wires and its arrivals at every register are the first
  stepping's. Port-register skew at SS, TT and FF and clock slew must equal
  the first stepping's figures.
* The four slices keep their views, places and orientation.
* No register is added or removed, so every latency is unchanged.
* The outline and every pin other than the home-agent pins stay where they
  are.

The first stepping's RTL, SDC and flow scripts stay as they are, so that make
still rebuilds the first stepping's database.

Sign-off
--------

The stepping has its own sign-off configuration with the same locked limits.
Its ``frozen`` table starts from the first stepping's final database and
keeps the ports, the netlist, the logic, the clock tree, the placement, the
base layers, the pin order and the outline. Its goals are at most 300 cells
added, none removed, at most 1,000 cells moved or resized in all, and at
most 100 nets routed again. The aim is the 66 home-agent nets alone, and any
other net that the router touches is named in the run record with its
reason. Equivalence with the frozen RTL, the testbench on its netlist,
flat timing across the hierarchy and the project's own checks (pin sides
with the home-agent offset, latency) run on it as on the first stepping.

Protocol models
===============

Two Murphi models check the protocol at the smallest size at which requests
collide, and ``make model`` runs them with rumur. Both check single
ownership, data, order and deadlock.

The message model has two cores, one on each link, and two lines that share
a directory set of one way, so every allocation of one line displaces the
other. It holds one slice with the lookup table above, including the
``ORDER`` probes and the reading flag, the probe FIFO, the result FIFO, the
back-invalidation queue with its copy at T1, the waits at T3 in both
directions, both request classes with separate queues, the probe channel and
the home agent. The cores and the home agent behave as stated in the
*Cluster Snoop Filter Interface*, section Assumptions on the neighbours. A
message that a state does not expect is an error. The FIFOs and queues are
cut to between one and four entries. The model leaves out the second slice
pair, the second probe channel, errors and the register settings, and its
cores send no ``EVC`` (whose directory update is the ``remove`` of ``EVD``).
``make model`` runs it twice: once for safety with a two-entry probe FIFO
(7.0 million states in 175 s), and once as a drain check, in which the cores
stop sending and every read and queue must finish, with a one-entry probe FIFO
(7.7 million states in 167 s).

The pipeline model follows one slice cycle by cycle, with the read and update
slots, the slot wait, the forwarding in S3, the error selection and the scrub
register. It has two ways, two sets, two cores and three tags, at most one
error at a time, and a scrub wait of 2 cycles instead of 16.

The order markers, the reading flag, the order of ``BINV`` probes behind older
probes and the error selection of the written way came out of the message
model and the review of this specification. The *Cluster Snoop Filter Design
Review* lists each failing case and the test that covers it.
