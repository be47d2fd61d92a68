==================================
Cluster Snoop Filter Design Review
==================================

The architecture plan was reviewed against the customer's requirements before
any design work. Each finding was shown with a concrete failing case, and the
plan was fixed before the RTL was written. The table keeps each failing case,
its severity, the fix now in the design and the test or run that covers it.
The testbench runs are named as in the testbench's run list, and the protocol
models are run by ``make model``.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Core 1 holds L unique clean, drops it silently and reads it again. The
       hit probes core 1, which answers ``PMISS``, so its bit is cleared and
       L is untracked while core 1 caches it again.
     - serious
     - A requester that is the recorded owner or forwarder gets no probe and
       keeps its sharer bit. Its read goes to another sharer as forwarder or
       to the home agent.
     - probe_miss, the message model
   * - R2
     - Request A evicts dirty V into queue 0, and request B for V misses two
       cycles later. Round robin lets B's ``READ`` out before the queue's
       result, so the home agent reads memory before it learns of the dirty
       copy.
     - serious
     - The ``BINV`` result is formed in S4 and leaves through the slice's
       result FIFO behind A's own result. The queue holds only the probe,
       and only a victim that may be dirty gets a result.
     - binv, miss_stream, the message model
   * - R3
     - V's ``BINV`` probe waits behind 30 victims while slices 0 and 1 keep
       probe channel 0 busy. Core 4 misses on V and becomes its forwarder,
       core 5's ``RDU`` probes only core 4, and cores 1 and 2 keep stale
       copies.
     - serious
     - A copy of each queued victim beside T1 holds a matching request until
       the ``BINV`` probe has left. T2 keeps the last four victims and holds
       a matching forward probe at T3. A non-empty queue takes every fourth
       cycle of its channel, and every second above three quarters full.
     - binv, the message model
   * - R4
     - Probe channel 0's credits are all held by forward probes to cores that
       must answer ``PMISS``. The request queues fill with requests for slice
       0, T1 stops, no request credit returns, and no ``PMISS`` can be sent.
     - serious
     - Probe responses are a second class on each link with their own queues
       and credits, served first at T1 and returned regardless of
       ``CTRL.ENABLE``. A request leaves one result entry free for them.
     - starve, the message model
   * - R5
     - One in-order buffer per link blocks at its head. With addresses
       hashed evenly, the two heads name the same slice in one cycle of four,
       so the block runs at 1.75 lookups per cycle at most.
     - serious
     - Each link has one queue per slice and class, sharing the link's
       credits, and T1 serves each slice from either link.
     - workload
   * - R6
     - The single home-agent channel caps misses. A miss-only stream runs at
       one lookup per cycle, and at half that if every victim also sent a
       result.
     - serious
     - Only victims that may be dirty send a result. Two lookups per cycle
       are specified for at most one result per cycle, measured on the
       stated mix, and a miss-only stream is reported as its own figure.
     - workload, miss_stream
   * - R7
     - Error flags are taken in S2, before forwarding, and a one-way write
       cannot repair other ways. A single-bit error in way 3 is counted on
       every read while requests write way 5, and a word that forwarding
       replaced is still flagged.
     - serious
     - Errors are selected in S3 after forwarding. A scrub register per
       slice writes the corrected or invalid word of another way in a free
       update slot, and T1 leaves a slot free after 16 cycles. A pending
       scrub is not taken again by a lookup that leaves its way alone.
     - errors, same_set, the pipeline model
   * - R8
     - ``WAY_MASK`` covers every way. An ``RDS`` miss then either allocates
       a masked way or leaves the line untracked, and a later ``RDU`` never
       invalidates it.
     - serious
     - Bit 0 of ``WAY_MASK`` reads 0, so way 0 can always be allocated.
     - regs
   * - R9
     - The kit's ``fakeram_256x64`` model ORs each write into the old word.
       After initialization every zero bit stays unknown, and a reallocated
       entry reads as corrupted.
     - serious
     - The project writes its own model of each SRAM with a plain overwrite.
     - same_set, random seed 1, random seed 2
   * - R10
     - A top of 210 x 400 um is not about square, and its 35 um strips
       cannot hold a queue SRAM with halos, pin escape and tap-legal rows.
     - serious
     - The strips widen to about 100 um each, for a top of about 380 x 410
       um, and their unused area takes decap. The longest T1 to slice wire
       becomes about 280 um and still fits in one cycle.
     - top floorplan check, timing at sign-off
   * - R11
     - The latency table could be read with S0 as a cycle after the slice
       input register is loaded, which gives 10 cycles, or 11 with a slot
       wait.
     - minor
     - S0 is the cycle in which the request crosses from T1, and the cycle
       table shows pins to pins in 9 cycles, or 10 with a slot wait.
     - workload
   * - R12
     - A slice cannot form bits 1:0 of its victims' line addresses, because
       all four instances are the same block.
     - minor
     - The slice works on tag and set, and T2 completes the address from the
       slice number.
     - binv, miss_stream
   * - R13
     - After a reset of ``clk`` alone, the configuration in use can differ
       from what the registers read back.
     - minor
     - The ``clk`` side asks for a transfer of the whole configuration when
       it leaves reset, and returns no request credit until it has arrived.
     - reset_clk
   * - R14
     - Bits flipped by ``ERR_INJECT`` reach the next same-set read through
       forwarding, without correction.
     - minor
     - Forwarding uses the entry before encoding, so injected bits reach
       only the SRAM.
     - errors
   * - R15
     - An IR split of 1% for the slice and 2% for the top gives the slice
       five times its expected drop, and the top too little with feed points
       50 um apart.
     - minor
     - The slice holds 0.5% and the top 2.5%, and each feed point covers
       the strap area under its pad.
     - IR drop at sign-off, both levels

Specification review
====================

Later work that changes the architecture is reviewed in the same way, and its
findings are kept here.

=========  ============  ========  ===  ==========
Finding    Failing case  Severity  Fix  Covered by
=========  ============  ========  ===  ==========
=========  ============  ========  ===  ==========
