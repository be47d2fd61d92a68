================================
Cluster Snoop Filter Interface
================================

The snoop filter has three kinds of channel in the ``clk`` domain and one
register port in the ``pclk`` domain. Two request links bring requests and
probe responses from the cluster interconnect. Two probe channels carry
probes to the cores, and one home-agent channel carries results to the home
agent. All channels use credits, so a sender transmits a flit only while it
holds a credit and a receiver never stalls a flit. The APB3 port holds the
configuration and the error counts.

Each data input of a ``clk`` channel is loaded into a flip-flop at the edge,
and each data output comes from one. Only buffers lie between a pin and its
register. The directory and its protocol are described in the *Cluster Snoop
Filter Specification*, section Directory.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 6 16 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.9 GHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - Request link flit valid
   * - ``req0_flit``, ``req1_flit``
     - in
     - 64
     - ``clk``
     - Request link flit
   * - ``req0_credit``, ``req1_credit``
     - out
     - 1
     - ``clk``
     - One request-class credit returned in each cycle that it is high
   * - ``req0_rsp_credit``, ``req1_rsp_credit``
     - out
     - 1
     - ``clk``
     - One probe-response credit returned in each cycle that it is high
   * - ``probe0_valid``, ``probe1_valid``
     - out
     - 1
     - ``clk``
     - Probe flit valid
   * - ``probe0_flit``, ``probe1_flit``
     - out
     - 80
     - ``clk``
     - Probe flit
   * - ``probe0_credit``, ``probe1_credit``
     - in
     - 1
     - ``clk``
     - One probe credit given in each cycle that it is high
   * - ``ha_valid``
     - out
     - 1
     - ``clk``
     - Home-agent result valid
   * - ``ha_flit``
     - out
     - 64
     - ``clk``
     - Home-agent result
   * - ``ha_credit``
     - in
     - 1
     - ``clk``
     - One home-agent credit given in each cycle that it is high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer ready
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Always 0
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - ``TOP_SCAN_CHAINS``
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``TOP_SCAN_CHAINS``
     -
     - Scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` must be 0.

Request links
=============

Flit
----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - Opcode
   * - 5:3
     - Core. For ``PMISS`` the original requester copied from the probe, for
       ``PWB`` the core writing back, otherwise the requesting core.
   * - 13:6
     - Transaction tag. For ``PMISS`` the original requester's tag from the
       probe.
   * - 53:14
     - Line address (physical address bits 45:6)
   * - 56:54
     - Missed core, for ``PMISS`` only, zero otherwise
   * - 57
     - Reading flag, for ``PMISS`` only, zero otherwise
   * - 63:58
     - Zero

.. list-table::
   :header-rows: 1

   * - Code
     - Opcode
     - Class
     - Meaning
   * - 0
     - ``RDS``
     - request
     - Read shared
   * - 1
     - ``RDU``
     - request
     - Read unique
   * - 2
     - ``EVC``
     - request
     - Clean eviction
   * - 3
     - ``EVD``
     - request
     - Dirty eviction
   * - 4
     - ``WB``
     - request
     - Write-back, the core keeps the line
   * - 5
     - ``PMISS``
     - probe response
     - Probe miss, the forwarder no longer holds the line
   * - 6
     - ``PWB``
     - probe response
     - Write-back in answer to a probe
   * - 7
     -
     - request
     - Reserved. Consumed like a request, with no effect on the entry and no
       output but an ``ERROR`` result.

A core that answers a forward probe with ``PMISS`` sets the reading flag when
it has a read of its own for the line pending that is not yet ordered (see
`Cores`_). The filter then keeps the core in the entry and only sends the
``READ`` for the original requester. With the flag at 0 the filter removes
the missed core from the entry.

Credits
-------

Each link has a credit for each class. A flit with ``reqN_valid`` high uses
one credit of its class, and you must send a flit only while you hold a
credit of that class.

.. list-table::
   :header-rows: 1

   * - Class
     - Credit port
     - Credits
     - Returned while
   * - Request
     - ``reqN_credit``
     - ``REQ_CREDITS`` (6)
     - ``CTRL.ENABLE`` is 1
   * - Probe response
     - ``reqN_rsp_credit``
     - ``RSP_CREDITS`` (2)
     - Always

After reset the filter returns the table's number of credits on each link,
one pulse per cycle. It starts once all slices have initialized and the
configuration has arrived from the ``pclk`` side, which is also when
``STATUS`` bit 0 becomes 1. The request credits also wait for
``CTRL.ENABLE``.

A credit is returned for each flit that T1 takes into a slice. Its pulse is
on the pin in the cycle after T1 takes the flit, so without contention a flit
sent in cycle 0 returns its credit in cycle 2. A port returns at most one
credit per cycle, and credits earned in the same cycle come out in the cycles
that follow.

While ``CTRL.ENABLE`` is 0, request credits are held back and counted, not
lost. The flits that you send with credits you already hold are processed
normally, so the link stops once your credits are used up. When
``CTRL.ENABLE`` returns to 1, the held credits are returned. Probe-response
credits do not depend on ``CTRL.ENABLE``, because a probe response can be
what frees a stalled request.

Probe channels
==============

Slices 0 and 1 send their probes on probe channel 0, and slices 2 and 3 on
probe channel 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Type
   * - 2
     - Dirty. For ``BINV``, 1 when the victim's state was ``UD`` or ``SD``.
       Zero for the other types.
   * - 10:3
     - Target vector, the cores that receive the probe
   * - 13:11
     - Forwarder, the target that supplies data. For ``BINV``, the owner.
       Zero for ``ORDER``.
   * - 53:14
     - Line address
   * - 56:54
     - Requester, zero for ``BINV``
   * - 64:57
     - Transaction tag of the requester, zero for ``BINV``
   * - 79:65
     - Zero

.. list-table::
   :header-rows: 1

   * - Type
     - Probe
     - Sent when
   * - 0
     - ``ORDER``
     - An ``RDS`` or ``RDU`` lookup that sends a ``READ`` result
   * - 1
     - ``FWD_S``
     - An ``RDS`` hit that another core can serve
   * - 2
     - ``FWD_U``
     - An ``RDU`` hit with other sharers
   * - 3
     - ``BINV``
     - A victim was displaced

Every ``RDS`` and ``RDU`` lookup sends exactly one probe that names its
requester, a forward probe or an ``ORDER`` probe, and the requester receives
it. The target vector of a forward probe therefore includes the requester,
which is never the forwarder. An ``ORDER`` probe targets the requester alone.
A ``READ`` that a ``PMISS`` produces gets no ``ORDER`` probe.

The filter keeps one credit counter for each probe channel. It is 0 after
reset, counts up by one for each cycle in which ``probeN_credit`` is high,
and down by one for each probe sent. You must keep no more than 15 credits
outstanding with the filter.

Home-agent channel
==================

.. list-table::
   :header-rows: 1

   * - Bits
     - ``READ``, ``WRITEBACK``
     - ``BINV``
     - ``ERROR``
   * - 2:0
     - Type
     - Type
     - Type
   * - 5:3
     - Requester
     - Owner of the victim
     - Requester of the lookup that found the error
   * - 13:6
     - Transaction tag
     - Sharer vector of the victim
     - Transaction tag of that lookup
   * - 53:14
     - Line address
     - Line address of the victim
     - Bits 21:14 the set, bits 23:22 the slice, bits 53:24 zero
   * - 56:54
     - Zero
     - Zero
     - Way
   * - 57
     - Probe-miss mark, 1 on a ``READ`` produced by a ``PMISS``, otherwise 0
     - Zero
     - Zero
   * - 63:58
     - Zero
     - Zero
     - Zero

.. list-table::
   :header-rows: 1

   * - Type
     - Result
     - Meaning
   * - 1
     - ``READ``
     - Fetch the line from memory for the requester
   * - 2
     - ``WRITEBACK``
     - Accept dirty data from the core
   * - 3
     - ``BINV``
     - A victim that may be dirty was back-invalidated, and its owner may
       write it back with ``PWB``
   * - 4
     - ``ERROR``
     - The directory had an uncorrectable error. The entry was lost and is
       treated as invalid.

The home-agent credit counter works like a probe credit counter, with
``ha_credit``, and allows at most 15 outstanding credits.

Assumptions on the neighbours
=============================

The filter changes the directory when a lookup is made, before any data
moves, and it never sees the data. It is correct only if the cores and the
home agent follow the rules below.

Cores
-----

A core sends ``RDS`` or ``RDU`` only for a line that it does not hold, for
example after an eviction or a silent drop. To write a line that it holds
shared, it evicts the line first (``EVD`` if its copy is dirty, ``EVC``
otherwise) and then sends ``RDU``.

A core writes only a line that it obtained by ``RDU`` and has not written
back since. ``WB`` leaves it a clean read-only copy. A line obtained by
``RDU`` is never dropped silently. It leaves with ``EVD``, or with ``WB``
followed by ``EVC``. Only a line obtained by ``RDS`` may be dropped silently.

A read is ordered when the core receives the probe that names it as the
requester of that read, a forward probe with its bit set or an ``ORDER``
probe. Each probe channel delivers probes to a core in the order in which
the filter sent them. A core completes a read, and uses or writes its data,
only once the read is ordered and the fill has arrived. While a core has an
ordered read of a line pending, it handles any other probe of that line only
after the fill has arrived.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Probe
     - Requester
     - Forwarder
     - Other targets
   * - ``ORDER``
     - Its read is ordered, and the fill comes from memory
     - None
     - None
   * - ``FWD_S``
     - Its read is ordered, and the fill comes from the forwarder
     - Sends the data to the requester and keeps a shared copy. A dirty
       forwarder stays the owner of the dirty data.
     - None
   * - ``FWD_U``
     - Its read is ordered, and the fill comes from the forwarder
     - Sends the data to the requester and invalidates its copy
     - Invalidate their copies
   * - ``BINV``
     - None
     - None. The field names the owner.
     - All targets invalidate, and a target that holds the line dirty
       writes it back first with ``PWB``

The forwarder of a forward probe acts as follows:

* If it holds the line, it serves the probe as in the table.
* If its write-back of the line (``EVD``, ``WB`` or ``PWB``) has not yet been
  taken by the home agent, it supplies the data from its write-back buffer.
* If it does not hold the line and has its own read of the line pending and
  already ordered, it waits for that fill and then serves the probe.
* Otherwise it answers ``PMISS`` at once on its request link, with the
  requester and transaction tag copied from the probe and itself as the
  missed core. It sets the reading flag when it has its own read of the line
  pending that is not yet ordered.

A forwarder that answers ``FWD_U``, from its copy or from its write-back
buffer, gives up its pending write-back of the line.

A ``BINV`` probe for a line that the core does not hold, while its own read
of the line is not yet ordered, is stale and must be ignored, because it was
sent before the filter took the read. Any other ``BINV`` probe is applied,
after the fill if the core's read is ordered. The core writes the line back
with ``PWB`` if its copy is dirty.

A core holds a line dirty from the fill of its ``RDU`` until it writes the
line back, whether or not it has written to it, and a forwarder that keeps a
dirty line after ``FWD_S`` holds it dirty too.

Home agent
----------

The home agent gives credits without waiting for the filter. A
``WRITEBACK`` result tells it to take the data from the core that it names,
which holds the data until then, unless a ``FWD_U`` has made it give that
write-back up. The home agent then leaves memory as it is. A ``BINV`` result
is always followed by one ``WRITEBACK`` result for the same line that names
the victim's owner, which comes from the owner's ``PWB`` or from a write-back
that it had already sent.
The home agent must hold back the ``READ`` results of that line that reach it
after the ``BINV`` result until that ``WRITEBACK`` has been taken, because
memory is stale until then. A ``READ`` that reached it before the ``BINV``
result is not held.

A ``READ`` produced by a ``PMISS`` belongs to a read that was ordered before
any later victim of its line, so the home agent must serve it without waiting
for an awaited write-back; holding it can deadlock when the victim's owner is
the reader that waits for it. Such a ``READ`` has flit bit 57 set. Bit 57 is
0 on every other result, including the ``READ`` results of ``RDS`` and ``RDU``
lookups, so you can tell the two kinds of ``READ`` apart from the flit alone.

Each ``BINV`` result awaits exactly one write-back from the victim's owner.
The owner answers a dirty ``BINV`` probe with ``PWB`` when it holds the line
dirty, after its fill if its own read is ordered. A write-back that it had
already sent is the awaited one, and a stale ``BINV`` is ignored. The message
model verifies this rule, and the testbench's cores follow it.

Registers
=========

The APB3 port answers with no wait state. Out of reset ``apb_pready`` is 1 in
each access phase and ``apb_pslverr`` is 0. ``apb_prdata`` is valid in the
access phase of a read. The registers are 32 bits wide at word addresses.
Any other word address reads 0 and ignores writes. Addresses that are not a
multiple of 4 are not supported.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 10 46

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``CTRL``
     - read-write
     - 0x1
     - Bit 0 ``ENABLE``
   * - 0x004
     - ``WAY_MASK``
     - read-write
     - 0x0
     - Bits ``WAYS``-1:1, 1 keeps a way out of allocation. Bit 0 reads 0.
   * - 0x008
     - ``ERR_CORRECTED``
     - read, write clears
     - 0
     - Correctable errors taken, 32 bits, saturating
   * - 0x00C
     - ``ERR_UNCORRECTED``
     - read, write clears
     - 0
     - Uncorrectable errors taken, 32 bits, saturating
   * - 0x010
     - ``ERR_INJECT``
     - read-write
     - 0
     - Injection fields, see below
   * - 0x014
     - ``STATUS``
     - read
     - 0
     - Bit 0, initialization done and configuration received

Bits not named in the table read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - ``ERR_INJECT`` bits
     - Field
   * - 5:0
     - Bit A, a bit position in the 64-bit SRAM word
   * - 6
     - Enable A
   * - 13:8
     - Bit B
   * - 14
     - Enable B
   * - 17:16
     - Slice
   * - 31
     - Write 1 to arm one injection. Reads 0.

A write with bit 31 set stores the other fields and arms one injection with
them. The next lookup write of the chosen slice then flips bit A if enable A
is set and bit B if enable B is set. If both name the same bit, that bit flips
once. One flip gives a correctable error and two give an uncorrectable error.
The error is seen at the first read of that way that is not forwarded, unless
the way has been written again before. A lookup of the same set that reads two
cycles after the write takes the way from the write register and sees no
error. Each arming arms the slice that it names, so arming two slices gives
one injection in each, provided the second write comes after the first
arming's configuration transfer has finished (16 ``pclk`` cycles is enough).
Two armings written less than 16 ``pclk`` cycles apart may be merged, and
then only the later one is taken. The *Cluster Snoop Filter Specification*,
section Errors and scrub, gives the rules by which errors are taken and
counted.

The ``pclk`` side sends the whole configuration to the ``clk`` side after each
write to ``CTRL``, ``WAY_MASK``, ``ERR_INJECT``, ``ERR_CORRECTED`` or
``ERR_UNCORRECTED``. The ``clk`` side applies the whole configuration in one
``clk`` cycle, at most 9 ``pclk`` cycles after the write's access phase. A
write to an error counter clears the ``clk``-side counter when that transfer
is applied.

``ERR_CORRECTED``, ``ERR_UNCORRECTED`` and ``STATUS`` are read from a copy
that crosses from ``clk`` continuously, so a read can lag the ``clk``-side
value by up to 64 ``pclk`` cycles. After a clear, reads return the old count
until the clear has been applied and a later copy has crossed. From then on
they return the errors taken since the clear.

Ordering
========

All requests for one line go to one slice, and a slice handles its lookups
one at a time in the order in which T1 issued them. Each lookup sees the
directory as the previous one left it, including the pseudo-LRU state. The
outcome of any mix of requests is therefore that of the protocol table
applied in the issue order. The cases below say where that order is fixed
and where it is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Requests of one class from one link to one slice
     - Issued in the order sent.
   * - Requests from one link to different slices
     - The order is free. Each slice has a separate queue, and a request for a
       busy slice does not hold back one for an idle slice.
   * - Requests to the same set, or for the same line, from both links
     - The order is free. T1 chooses it by round robin, and the outputs are
       those of the chosen order. For example, two ``RDS`` requests for an
       untracked line give a ``READ`` and an ``ORDER`` probe for the first,
       and an ``FWD_S`` with the first as forwarder for the second.
   * - A probe response and a request for the same slice
     - When both wait at T1 in the same cycle, the probe response is issued
       first. Otherwise the order is free, and a probe response may overtake
       earlier requests of the same link.
   * - Outputs of one slice
     - Forward and ``ORDER`` probes leave in lookup order, and results leave
       in lookup order. A lookup's ``BINV`` or ``ERROR`` result follows its
       main result, ahead of any later result of that slice.
   * - Outputs of different slices on one channel
     - The order is free.
   * - A request for a queued victim's line
     - Held at T1 until the victim's ``BINV`` probe has left, and then
       looked up as usual. A forward or ``ORDER`` probe of a lookup issued
       before the hold took effect waits at T3 instead. All probes of lookups
       after the victim therefore follow the ``BINV`` probe on the probe
       channel.
       A request whose slice, set and tag bits 5:0 match a queued victim of
       another line is held in the same way.
   * - A ``BINV`` probe and the probes of earlier lookups of its slice
     - The ``BINV`` probe leaves after every probe that the slice had sent to
       T2 before the victim, so it follows the forward and ``ORDER`` probes of
       all earlier lookups of its line. Its order against other probes on
       the channel is free. The ``BINV`` probes of one slice leave in lookup
       order.
   * - A ``BINV`` result and later results for the same line
     - The ``BINV`` result leaves first.
   * - Register writes in mid-traffic
     - The lookups around the change may use either the old or the new
       configuration, which is applied at most 9 ``pclk`` cycles after the
       write's access phase. A new ``WAY_MASK`` only
       changes where later allocations go. ``CTRL.ENABLE`` only holds back
       request credits (see `Credits`_). An armed injection goes to the first
       lookup write of the chosen slice after the transfer, and which lookup
       that is depends on traffic. Errors taken while a clear is in transfer
       may be cleared or kept. If you arm a slice again before its armed
       injection has been used, one injection is made in that slice, with
       the later setting.
   * - A reset of either domain in mid-traffic
     - As stated in `Resets`_.

Resets
======

While a domain is in reset its ports accept nothing. The ``clk`` side
returns no credit, sends no flit and ignores incoming flits and credits. The
``pclk`` side holds ``apb_pready`` at 0. Each reset pin passes through a
two-flop synchronizer, so the reset reaches the logic a few cycles after the
pin changes, in both directions. You must hold ``rst_n`` low for at least
eight ``clk`` cycles, and ``presetn`` for at least eight ``pclk`` cycles,
with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - ``clk`` ports
     - APB port
   * - ``rst_n`` alone
     - Requests in flight and queued are dropped without output, and the
       directory is initialized again. The link neighbours reset their
       credit state on the same ``rst_n``. Probe and home-agent credits are
       counted from cycle r + 2, as stated below. The initial credits follow
       once the slices have initialized and the configuration has arrived.
     - Answers throughout, and the registers keep their values. Once a copy
       from after the reset has crossed, the error counts read 0 and
       ``STATUS`` reads 0 until the slices have initialized again. An
       injection that was armed and not yet used is dropped, and the
       transfer after the reset arms nothing. An arming written after the
       first request credit is taken.
   * - ``presetn`` alone
     - Traffic continues. Once the default configuration has been
       transferred, ``CTRL.ENABLE`` is 1 and ``WAY_MASK`` is 0 for the
       lookups that follow. The reset neither arms an injection nor clears
       an error counter, but an arming or a clear that was written shortly
       before it may be lost.
     - Not answered during the reset. The registers return to their reset
       values. The error counts and ``STATUS`` read 0 until the first copy
       after the reset has crossed, and then the ``clk``-side values.

The top's logic and the slices enter reset at the third ``clk`` edge after the
end of the cycle in which ``rst_n`` is first sampled low, and until then a
probe, result or credit can still leave. Let r be the ``clk`` cycle at whose
end ``rst_n`` is first sampled high. The top's logic and the slices leave
reset together at the third ``clk`` edge after the end of cycle r. Probe and
home-agent credits are counted from cycle r + 2, and a credit pulse in cycle
r + 1 or earlier is lost. The slices then initialize for 512 cycles. The
first request credit comes in cycle r + 517 when the configuration has
already arrived, and otherwise 3 cycles after it arrives.

For the APB port, let r be the ``pclk`` cycle at whose end ``presetn`` is
first sampled high. ``apb_pready`` is 0 up to cycle r + 2 and 1 from cycle
r + 3, so an access whose setup phase is in cycle r + 2 completes in cycle
r + 3 without wait states.
