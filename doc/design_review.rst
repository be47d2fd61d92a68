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
     - The strips widen to 100 um each. With the measured slice the top is
       365 x 335 um, and the strips' unused area takes decap. The longest T1
       to slice wire becomes about 260 um and still fits in one cycle.
     - top floorplan check; timing at sign-off, +8.2 ps setup (run 016)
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
     - IR drop at sign-off: slice 0.16% (runs 013 and 016); top 6.0% on
       VDD and 6.5% on VSS with the slices' power counted (run 016), and
       2.10% and 1.89% with M7 twice and M8 and M9 four times as dense
       (run 018)

Specification review
====================

The specification was reviewed in the same way, and the fixes below are now
in it. S14 was found while the slice RTL was written. Findings of the
protocol models are added to this table, each with the test made from its
counterexample.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Core f, the recorded forwarder of L, drops it and reads it again. The
       read of core c is looked up first and forwarded to f, and the read of
       f is then forwarded to c. f holds c's probe until its own fill comes,
       and each core waits for its fill from the other.
     - serious
     - Every forward probe also targets its requester as an order marker,
       and a read that gets a ``READ`` result gets an ``ORDER`` probe. A
       forwarder whose own read is not yet ordered answers ``PMISS`` at once
       with the reading flag set, and that ``PMISS`` does not remove it.
     - probe_miss (stale forwarder re-request, both orders), the message
       model
   * - S2
     - Core o silently drops a line that it read unique. The entry, still
       ``UD`` for o, is displaced, so the home agent holds later ``READ``
       results of the line until o's ``WRITEBACK``. o reads the line unique
       again, and the queued ``BINV`` is applied to that fill, which never
       comes. o has no dirty copy to write back.
     - serious
     - A core ignores a ``BINV`` for a line that it does not hold while its
       own read of the line is unordered, because the probe predates the
       request. Cores never drop a line obtained unique silently.
     - binv, the message model
   * - S3
     - An ``SD`` owner whose other sharers have evicted sends ``RDU`` to
       write the line. The self read gets a ``READ`` result, and memory is
       stale because the dirty data was never written back.
     - serious
     - Assumed core behaviour: a core never requests a line that it holds.
       To write a line it holds shared, it evicts it first (``EVD`` when
       dirty).
     - the message model
   * - S4
     - A core holding a line in ``UC`` after ``RDS`` writes it without a
       request. The entry still says clean, so when the line is displaced
       no ``BINV`` result is sent and the home agent reads stale memory.
     - serious
     - Assumed core behaviour: only lines obtained by ``RDU`` are written,
       and ``WB`` leaves a read-only copy.
     - the message model
   * - S5
     - Way 2 has a correctable error and way 5, the way that the lookup
       writes, an uncorrectable one, while the scrub register is busy. Way 2
       is selected and not taken, and the write replaces way 5's word, so
       its error is never counted or reported.
     - serious
     - If the written way had an error, that way is selected. Otherwise the
       lowest-numbered way with an error is.
     - errors, the pipeline model
   * - S6
     - A forward probe for victim V waits in the probe FIFO while the slice
       displaces four more victims. When it reaches T3 the history no longer
       holds V, and the probe overtakes V's queued ``BINV``.
     - serious
     - The probe is checked when it enters T2, and the victim's queue slot
       is stored with it. A victim's copy takes effect at T1 eight to ten
       cycles after its lookup was issued, so at most four later lookups
       pass unchecked and four entries cover them. A ``BINV`` probe also leaves
       only after the older probes of its slice.
     - binv, the message model
   * - S7
     - Fed only at its edges, the slice carries its current along the whole
       68.85 um of its 0.12 um M5 straps, and its drop is many times its
       0.5% share.
     - serious
     - The slice's M5 straps are its supply pins along their whole length,
       and the top joins them from M6 straps across every slice.
     - slice floorplan check, IR drop at sign-off: 0.16% (runs 013 and 016)
   * - S8
     - The arm and clear toggles reset on the ``pclk`` side only. After a
       ``presetn`` reset the toggles differ from their ``clk`` copies, so
       the next transfer clears a counter or arms an injection.
     - serious
     - Configuration events travel as one-shot bits of a transfer, so a
       reset on either side can lose an event but never create one.
     - reset_pclk
   * - S9
     - Arming slice 0 and then slice 2 before either injection is used
       gives an injection in each slice, while the interface promised one.
     - minor
     - Stated: each arming arms the slice that it names, and arming two
       slices gives one injection in each.
     - errors
   * - S10
     - An injected error is not seen at the next read of the same set,
       because that read takes the way from the write register.
     - minor
     - Stated: the error is seen at the first SRAM read of that way that is
       not forwarded, unless the way has been written again.
     - errors
   * - S11
     - A scrub write is forwarded like a lookup write, which can be read as
       also forwarding pseudo-LRU bits that the scrub does not write.
     - minor
     - Stated: a scrub forwards only the entry.
     - the pipeline model
   * - S12
     - For the placed slice, utilization over the core, over the core less
       the bare macros, and over the core less the macros with halos gives
       20%, 42% and 52%.
     - minor
     - Stated once: placed standard-cell area over the core area less the
       macros with their 2 um halos. The blocked pin channels count as free
       area, as the plan did.
     - slice floorplan check
   * - S13
     - The floorplan gave decap cells as part of the IR budget, but decap
       does not reduce a static drop.
     - minor
     - The claim is removed. Decap fill is for supply noise only.
     - IR drop at sign-off (runs 013 and 016)
   * - S14
     - The scrub register holds set s, way 3 with an error. A lookup of s
       that writes way 3 takes the error again, so it is counted twice, and
       an uncorrectable one is reported twice.
     - minor
     - A set and way held in the scrub register is never taken again, even
       when the lookup writes that way. The write still cancels the scrub.
     - errors, the pipeline model

Protocol model findings
=======================

Each counterexample of the two Murphi models (``make model``) is written out
as a step-by-step case under ``tests/cases``. The fix went into the
specification and the RTL, and the case became a testbench case where the
table says so.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Fix
     - Testbench case
   * - Read-unique from a held copy crosses another read-unique
     - Order markers: a forward probe names its requester, a read from
       memory sends an ``ORDER`` probe, and a core holds a later probe of the
       line until its fill.
     - probe_miss
   * - Forward answered from the write-back buffer while the core's own read
       is pending
     - Order markers, as above.
     - probe_miss
   * - Write-back buffer survives a ``FWD_U``
     - A forwarder that answers ``FWD_U`` gives up its pending write-back of
       the line, and the home agent then leaves memory as it is (*Cluster
       Snoop Filter Interface*, section Assumptions on the neighbours).
     - probe_miss
   * - Home agent parks the read that the victim's owner is waiting for
     - A ``READ`` produced by a ``PMISS`` is served at once. The slice marks
       it, and the top carries the mark in home-agent flit bit 57.
     - probe_miss
   * - Parked read waits for a write-back announced after it
     - A ``READ`` waits only for ``BINV`` results that reached the home agent
       before it.
     - probe_miss
   * - Correctable error counted twice while the scrub waits
     - The scrub register is a forwarding source in S3.
     - errors
   * - Scrub writes back an entry that a later lookup treated as lost
     - The scrub register is a forwarding source in S3.
     - errors (one flip only, since injected bits land only on lookup
       writes)
   * - Back-invalidation overtakes an older probe of its line at T3
     - A back-invalidation leaves only after every older probe of its slice.
     - probe_miss
   * - Probe miss removes the sharer bit of the core's newer read
     - The ``PMISS`` reading flag (request flit bit 57).
     - probe_miss
   * - Two back-invalidations of one line share one awaited write-back
     - Each ``BINV`` result awaits exactly one write-back from the victim's
       owner, and a core that holds a line never reads it again, so it
       evicts before writing.
     - probe_miss (the case's held-line upgrade is replaced by an
       eviction, which the interface requires)

Second plan review
==================

Six further cases were raised against the plan after the protocol revision.
Each was run as a directed testbench case on the design as it stands. The
fix column gives the rule that handles the case, and where the rule was
missing from the documents it was added.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Request A chooses V, shared clean by cores 1 and 2, as its victim.
       Core 3's ``RDU`` for V passes T1 before V's copy exists there, misses
       because the forwarded write has replaced V, and the home agent grants
       V to core 3 while cores 1 and 2 still hold it.
     - serious
     - T2's history of the last four victims holds the probe of core 3's
       lookup at T3 until V's ``BINV`` probe has left, and a core uses a fill
       only once its order marker has arrived. Core 3 can therefore write V
       only after the ``BINV`` probe is ahead of it on the channel. The second
       rule was implicit in the message model and is now stated in the
       interface.
     - binv (victim window, four spacings, channel open and stalled)
   * - P2
     - Core 5's ``RDU`` misses, and core 6's ``RDS`` is forwarded to core 5
       before its fill arrives. A ``PMISS`` would drop core 5 from the entry
       while it writes the line.
     - serious
     - Order markers: core 5 receives its ``ORDER`` probe before the forward
       probe, so its read is ordered, and it serves the probe after its fill
       instead of answering ``PMISS``.
     - probe_miss (probe before fill)
   * - P3
     - Core 1 owns L dirty with core 2 as sharer. Core 2 drops L silently,
       and core 1 sends ``RDU`` to write again. The forward to core 2 misses,
       and core 1 gets stale data from memory.
     - none for this design
     - A core that holds a line never sends ``RDS`` or ``RDU`` for it. To
       write a shared line it evicts it first, with ``EVD`` when dirty, so
       memory is updated before its read, and the ``WRITEBACK`` result
       reaches the home agent ahead of the ``READ``.
     - probe_miss (dirty owner evicts, then reads unique)
   * - P4
     - The scrub register waits to write an invalid word over way 3 of set
       10. A later miss allocates way 3, and the waiting scrub then
       overwrites the new entry.
     - serious
     - The scrub register is a forwarding source in S3, and a lookup that
       writes its set and way cancels it. The later miss sees the held word,
       allocates way 3 and cancels the scrub.
     - errors (scrub against a newer entry, double and single flip)
   * - P5
     - Core 2 holds a line recorded unique clean and writes it silently. As
       a victim the line gets no ``BINV`` result, so the home agent serves a
       later read from stale memory.
     - none for this design
     - A core writes only a line that it obtained by ``RDU``. A line
       obtained by ``RDS`` is read-only, even when it is the only copy, so a
       unique clean victim is clean.
     - binv (victims in each state)
   * - P6
     - Each forward probe reserves a home-agent slot for a possible probe
       miss, and a served forward never releases it, so T1 stops after a few
       forwards.
     - none for this design
     - No slot is reserved per forward. A ``PMISS`` is a new flit of the
       probe-response class, which needs only two result entries when T1
       issues it, and requests always leave one result entry free for it.
     - starve (72 forwards without a probe miss)

Second stepping review
======================

The plan for the second stepping's ECO (*Cluster Snoop Filter
Specification*, section Second stepping) was reviewed against the
customer's requirements before its script was written. The findings and the
changes that followed are below. B20 was found by running the script, not by
the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A home-agent port register that lies south of its old pin gets a
       shorter wire after the move and loses some of its FF hold slack, and
       the plan gave no hold figure for these ports.
     - low
     - The script reports setup and hold of every port group at both
       corners before the move and after routing.
     - the script's port report, sign-off slack
   * - B2
     - ``ha_credit`` can get a shorter input wire in the same way.
     - low
     - As B1.
     - as B1
   * - B3
     - A miss at the new budgets on the start database, or one that the
       route brings, would be carried through without a repair and found
       only at sign-off.
     - medium
     - The script stops with the figure on any negative slack after the
       route. Since release 1.1 a miss on a moved net is mended in metal,
       and one that metal cannot mend goes on to sign-off (B33).
     - the script's final timing at both corners
   * - B4
     - A patch that set the new delays without ``-max`` would also raise
       the minimum delays and hide the probe outputs' 6.4 ps of hold.
     - medium
     - The patch changes only the figures that feed ``-max``. The minimum
       delays stay at 0.
     - the script's hold report on the probe outputs
   * - B5
     - Upsizing for setup can break hold at FF on a short path through the
       same cells.
     - medium
     - The script buffers nothing, and its only resizes are swaps to a
       slower flavour for hold, or a faster one for slew, each on a cell
       whose slow-corner setup slack is at least 40 ps; the script then
       stops on any negative slack at either corner.
     - sign-off hold at FF, frozen figures
   * - B6
     - Resizing a register or clock gate changes a clock net's load and
       moves the arrival at every sink on it.
     - medium
     - No cell is added, and no register, clock gate or clock-tree cell is
       swapped, so the clock nets keep their loads.
     - sign-off port skew, frozen ``clock_tree``
   * - B7
     - A pin of another interface between the old and new positions would
       change the pin order along the edge.
     - medium
     - The script stops if any other pin lies on the east edge between the
       old and new spans.
     - frozen ``pin_order``
   * - B8
     - With no cell changed, a frozen table without ``netlist`` and
       ``base_layers`` proves less than the ECO guarantees.
     - medium
     - The table keeps ``netlist``, ``placement`` and ``base_layers``, and
       the fill is left untouched. Release 1.0's repair step (B20) swapped
       flavours and dropped both keeps; release 1.1 keeps them again.
     - frozen keeps, ``cells_resized``
   * - B9
     - Separate bounds on moved and resized cells would allow 2,000 in all.
     - low
     - The goals bound removed cells at 0 and the sum of moved and resized
       cells at 1,000.
     - sign-off goals
   * - B10
     - Removing and replacing every filler counts thousands of cells as
       changed.
     - medium
     - The script leaves the fill as it is.
     - frozen ``base_layers``, ``cells_added``
   * - B11
     - A check against exactly 70 um would fail on the on-track shift of
       69.984 um.
     - low
     - The script checks that the shift is a whole number of M4 tracks, and
       the project's pin check allows half a track around 70 um.
     - ``make checks`` on the second stepping
   * - B12
     - Another pin, wire or obstruction at the new pin positions would
       short a pin or leave it without access.
     - high
     - The script stops if another pin lies in the stretch. Other wires
       there are routed again by the detailed router.
     - routing markers, sign-off DRC and LVS
   * - B13
     - Detailed routing on a routed block can rip up neighbouring nets.
     - medium
     - The router must end with no marker, and the number of rerouted nets
       is recorded.
     - frozen ``nets_rerouted``, sign-off DRC
   * - B14
     - The moved pins meet new spacing and end-of-line checks at the edge.
     - low
     - The pins keep their shapes and pitch.
     - sign-off DRC and antenna
   * - B15
     - The longer wires raise slew and load on each home-agent net.
     - low
     - The script reports the pins over their slew limit after routing.
     - sign-off slew and capacitance
   * - B16
     - The locked port entries state 500 ps, so sign-off's budget check
       cannot read 610 and 560 ps from the configuration.
     - high
     - The stepping's SDC carries the new budgets, and sign-off's slack
       check times them. The documents state that the locked entries bind
       first.
     - sign-off slack in ``func`` on the patched SDC
   * - B17
     - The pin move changes the top's LEF, SDC and Liberty.
     - medium
     - ``make views`` writes the second stepping's views too.
     - ``make views``
   * - B18
     - None. No register changes, so equivalence and latency carry over.
     - low
     - The frozen ``logic`` keep also compares the netlist with the first
       stepping's (only sizes and buffers may differ).
     - sign-off equiv and rtl, frozen ``logic``
   * - B19
     - A patch that no longer applies would show only in ``make signoff``.
     - low
     - CI applies the patch in a dry run and validates the stepping's
       configuration.
     - CI
   * - B20
     - Routing the whole top again moves slack by a few picoseconds: run
       019's rerouted top read -0.9 ps of hold at FF from ``test_mode``
       into ``core_reset_east_n`` and one pin 9.3 ps over the slew limit,
       and the script stopped (B3).
     - medium
     - Release 1.0 added a repair step that swapped threshold-voltage
       flavours (nine cells in run 019, six in run 020). Since release 1.1
       the stepping routes only the 66 home-agent nets and keeps every
       other wire, so the whole-top reroute and its slack shift are gone,
       and the repair step is removed. A miss on a moved net is mended in
       metal (B34).
     - frozen ``netlist`` and ``base_layers``, ``cells_resized`` of 0
       (run 021)

Metal-only method review
========================

The revised method for the second stepping (*Cluster Snoop Filter
Specification*, section Second stepping, the version written for release
1.1) was read against the customer's requirements before its script
changed, by a reviewer who had no part in it and was given only those two
texts. It worked four cases: the 66 home-agent nets against 400 ps and at
FF hold, their slew at SS, the router touching a neighbour or a clock
trunk, and a held net whose shapes the router cannot see. The table keeps
each finding with the answer now in the method.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B21
     - A port buffer that lies between the old and the new pin gets a
       shorter wire after the move and loses hold slack, which the method
       did not report for the home-agent group. The metal remedies cut
       delay and make such a miss worse.
     - medium
     - The script reports each of the 66 nets (routed length, slew at the
       port, setup and hold slack at SS and FF) before the move and after
       the route. The metal remedies run only for the nets that miss, and
       the script has no metal remedy for hold, so a hold miss stays open
       and goes to sign-off.
     - the per-net table in the run record, sign-off hold at FF
   * - B22
     - The run along the east edge is vertical, so it lies on M3, M5 or
       M7 and not on M4, and the estimate of a few picoseconds is too low
       (about 22 ps on the section's own figures).
     - low
     - Each net's change is taken from the extracted result, not from the
       estimate. The layer remedy keeps the run on M5 or M7.
     - the per-net table before and after, sign-off setup
   * - B23
     - Slew at the moved ports was not measured, and 70 um of wire slows
       the edge at the port by tens of picoseconds at SS.
     - medium
     - The per-net table gives each port's slew at SS and FF, and the
       timing counts every pin over its Liberty or SDC limit.
     - the per-net table, sign-off electrical
   * - B24
     - Held clock wires turned into special wiring lose their non-default
       spacing, so a new wire could run at minimum spacing beside a clock
       trunk and change its coupling.
     - high
     - The script's check measures the spacing between each new wire and
       every held wire of a net with a non-default rule, and stops where
       it is under the rule's. The run record compares the clock figures
       of both steppings.
     - the spacing check, sign-off clocks (port skew, clock slew) against
       the first stepping's, run 021
   * - B25
     - The goal allows 100 rerouted nets, while the method stops on any
       changed net, and a rerouted clock trunk would pass the frozen
       clock-tree keep, which compares cells and sinks.
     - medium
     - The script's comparison of every other net's wiring stops the
       build on any change, clock nets included. The goal stays at 100
       nets, with 66 as the aim, and every other net that changes is
       named in the run record.
     - the script's wire comparison, frozen ``nets_rerouted``
   * - B26
     - A held shape that the conversion misses is invisible to the router,
       which can then short a new wire to it with no marker.
     - high
     - The conversion takes every segment with its extended ends, every
       via and every patch of a wire. The script's check reads the DEF
       that the scratch session read and compares each held wire in it
       with the start, step by step. No check compares the special shapes
       with the wires shape by shape, so a short to a shape that the
       conversion missed is left to sign-off's drc and lvs.
     - the DEF comparison, sign-off drc and lvs
   * - B27
     - ``extract_parasitics`` drops the router's patches, so a DEF written
       after it would lose them.
     - medium
     - No session that writes a database or DEF runs the extractor. The
       start is timed on the first stepping's final extraction.
     - the script's wire comparison, which covers patches
   * - B28
     - A net without a wire stays regular and would be routed in the
       scratch session.
     - medium
     - Every net other than the 66 is made special, with or without
       wires, and the scratch session stops unless exactly 66 regular
       signal nets remain.
     - the net count in the scratch session, frozen ``nets_rerouted``
   * - B29
     - The splice was not specified, and vias generated in the scratch
       block or a new rule's widths could be lost on the way back.
     - medium
     - The new wiring is copied operation by operation, vias by name,
       with a via generated in the scratch block created again in the
       database, and the 66 nets are compared with the scratch session's
       wires step by step.
     - the splice comparison, sign-off drc and lvs
   * - B30
     - Timing after the move could reuse the start's parasitics or read
       one SPEF for both corners.
     - medium
     - The final report extracts the result afresh, and each mode and
       corner is timed in a session of its own with the constraints read
       after the SPEF.
     - sign-off timing, which extracts afresh
   * - B31
     - A cell change under step 5 cannot pass the frozen base layers or
       the goals.
     - high
     - The stepping is metal-only. A miss that metal cannot mend is
       recorded and stays open, and no cell is changed.
     - frozen ``netlist`` and ``base_layers``
   * - B32
     - A patch that kept 500 ps would pass sign-off, which only bounds the
       SDC's budgets from below.
     - medium
     - The locked port entries bind first, so the configuration cannot
       carry tighter ones. The patch must apply or the build stops, CI
       applies it in a dry run (B19), and the script's port report times
       each group at the stepping's budgets.
     - CI, the script's port report
   * - B33
     - Stopping on any timing miss leaves no GDS and no sign-off report.
     - medium
     - The script stops only on a fault of the method. A miss that the
       metal remedies leave goes on to GDS, where sign-off judges it.
     - the script's stop conditions
   * - B34
     - The remedy loop was unbounded, and a layer range would apply to
       every regular net in the session.
     - medium
     - Each remedy runs once, in order, on the missing nets alone, with
       the passing nets held as special wiring. Detailed routing opens the
       layers down to M2 for pin access (with M4 as its lowest layer the
       router found no way down to the cells' M1 pins), while the global
       routes keep the run on the range.
     - the script's remedy log in the run record
   * - B35
     - The new pin shapes were checked only against other pins.
     - low
     - Not changed. The pins keep their layer, size and pitch on free
       tracks, and sign-off's drc and routing checks cover their
       surroundings.
     - sign-off drc and routing
   * - B36
     - The stepping's views were not named.
     - low
     - ``make views`` writes the stepping's LEF, Liberty at three corners
       (one session a corner, no driving cell), netlist, SPEF and SDC.
     - ``make views``
   * - B37
     - The measured start came from run 011, not from the frozen start.
     - low
     - The run record names the frozen start's run and gives the start
       figures from it, with the per-net table and the splice counts.
     - run 021

Register crossing review
========================

Two faults of the register crossings were found after release 1.1, each
with a case at the ports or at the crossing, and fixed in the RTL. Both
appear only when ``rst_n`` is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An ``ERR_INJECT`` arming of slice 0 (bits 3 and 45) completes its
       access phase 0 to 18 ``clk`` cycles before ``rst_n`` falls, or is
       written during the reset. After the reset an ``RDU`` allocates way
       0 of set 60 and its write takes both flips, so a later ``RDS`` of the
       line misses and gets an ``ERROR`` result. The ``clk`` side's half of
       the handshake was reset by ``rst_n``, so a request still high was
       taken again with its event bits.
     - serious
     - Both ends of each handshake are reset by ``presetn`` alone, through
       a synchronizer on each clock, and the ``clk`` side drops the events
       of the first transfer that it takes after an ``rst_n`` reset.
     - reset_arm, crossing bench
   * - C2
     - ``rst_n`` is held low for 8 to 17 cycles while a status copy is in
       transfer. At the release the ``clk`` side loads a new snapshot while
       the ``pclk`` side still has a capture pending, so ``ERR_CORRECTED``,
       ``ERR_UNCORRECTED`` or ``STATUS`` can read a mix of two values. The
       flag that cleared the copy during the reset was missed in short
       resets.
     - serious
     - As for C1. No snapshot is started during either reset, and the
       clearing flag is removed, so the copy keeps its value until a
       snapshot from after the reset has crossed.
     - crossing bench
