=========================================
Cluster Snoop Filter Integration Notes
=========================================

You receive the snoop filter as one hardened block, ``snoop_filter``,
which contains four placed copies of the hardened slice
``sf_slice``. It sits between the cluster interconnect on its west edge and
the probe and home-agent neighbours on its east edge. Two revisions are
delivered. The first stepping ships as built. The second stepping is the
same block after a timing and pin ECO for the next stepping of the cluster
interconnect (see `Second stepping`_).

The ports, flits, credits and registers are specified in the *Cluster Snoop
Filter Interface*. The design itself is described in the *Cluster Snoop
Filter Specification*.

Views
=====

``make views`` builds every view of the slice and of both steppings of the
top under ``build/views/``, one folder each (``sf_slice``, ``snoop_filter``
and ``snoop_filter_b``). Each view comes from its level's final database, and
each timing model and SDC is written in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
   * - GDS
     - ``NAME.gds``
     - The flow's final stream. The top's holds the slices.
   * - LEF
     - ``NAME.lef``
     - An abstract of the final database
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - A timing model at SS, TT and FF on the extracted wires, from the
       ``func`` constraints without port drivers, with the clock's source
       latency at zero
   * - Netlist
     - ``NAME.v``
     - The final netlist. The top's holds the slices as instances.
   * - SPEF
     - ``NAME.spef``
     - The final extraction. The kit has one set of extraction rules, so
       the one SPEF serves every corner.
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The constraints of each mode, written out as plain SDC

The kit's SRAM macros (``fakeram_256x64`` and ``fakeregfile_64x64``) have an
abstract and a typical-only Liberty view and no layout. The GDS therefore
holds them as empty cells, and timing through them is an estimate that rests
on the typical view with a 10% derate. In the second stepping the top's
views change, and the slice's views stay the same.

Clocks and resets
=================

You provide ``clk`` at 0.9 GHz (1.111 ns) and ``pclk`` at 100 MHz, with no
phase relation between them. In scan shift both run at 100 MHz. Each clock
enters on the north edge and drives a tree inside the block. The
Liberty view gives the insertion delay, and the port budgets count from the
mean clock arrival at the port registers, so your clock tree must be
balanced to that arrival.

``rst_n`` and ``presetn`` are active low and may change at any time, because
each is synchronized inside. Their minimum pulse and the behaviour of the
ports around a reset are in the *Cluster Snoop Filter Interface*, section
Resets. The request-link, probe and home-agent neighbours must reset their
credit state with ``rst_n``.

Port timing
===========

Each budget is an input or output delay counted from the mean clock arrival
at the port registers. A channel's budget also applies to its credit ports,
because the credits go to the same neighbour. The minimum delays are 0 for
the hold check. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each
output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - First stepping
     - Second stepping
   * - Request links
     - ``req0_*``, ``req1_*``
     - 500 ps in and out
     - 610 ps in, 500 ps out
   * - Probe channels
     - ``probe0_*``, ``probe1_*``
     - 500 ps in and out
     - 500 ps in, 560 ps out
   * - Home-agent channel
     - ``ha_*``
     - 400 ps in and out
     - 400 ps in and out
   * - APB
     - ``apb_*``
     - 50% of the ``pclk`` period
     - 50% of the ``pclk`` period
   * - All ports in ``shift``
     - all
     - 50% of the 10 ns period
     - 50% of the 10 ns period

The home-agent budget is smaller because that neighbour is adjacent.
``rst_n``, ``presetn``, ``scan_en`` and ``test_mode`` carry no functional
budget. ``scan_en`` and ``test_mode`` are held at 0 in ``func``.

Pins
====

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Position
   * - Request links 0 and 1
     - West
     - Middle
   * - Probe channel 0 (slices 0 and 1)
     - East
     - South quarter
   * - Probe channel 1 (slices 2 and 3)
     - East
     - North quarter
   * - Home-agent channel
     - East
     - Middle, moved south in the second stepping
   * - APB, ``pclk``, ``presetn``
     - North
     -
   * - ``clk``, ``rst_n``, test ports
     - North
     -

The home-agent pins (``ha_valid``, ``ha_flit[63:0]`` and ``ha_credit``, in
that order from south to north) lie on M4, 0.192 um apart. In the first
stepping their group is centred at 177.0 um from the south edge, and in the
second stepping at 107.016 um, 69.984 um further south (1,458 M4 tracks).
Every other pin stays where it is.

The block is 365 x 354 um in both steppings. Signals route up to M7 inside
the block, and M8 and M9 carry its supply. Keep chip routing over the block
off M1 to M7.

Supply
======

The block has one supply, ``VDD`` at 0.63 V at the slow corner, and its
ground ``VSS``. Its M9 straps must be fed from the pads of the chip's upper
grid as stated in the *Cluster Snoop Filter Specification*, section Power
grid. The static drop within the block is then budgeted at 3% per rail. The
drop in the chip grid down to the pads is not part of that budget. The block's
power and IR drop are reported by sign-off on the testbench workload: 210.2
mW at TT, and a static drop of 2.10% on VDD and 1.89% on VSS with ideal
supplies at the feed points under the M9 straps (runs 019 and 020).

Scan and test
=============

All flip-flops are scan flip-flops on ``TOP_SCAN_CHAINS`` (9) chains from
``scan_in`` to ``scan_out``. Eight chains are clocked by ``clk``, and each
carries its own top flip-flops and two of the slices' 16 chains (four per
slice). The ninth chain holds the ``pclk`` flip-flops. You see only the top's
chains. Clock gates are opened by ``scan_en``, and the SRAM enables are held
low while it is 1.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Functional operation
   * - ``shift``
     - 1
     - 1
     - Scan load and unload at 100 MHz on both clocks

``test_mode`` passes ``rst_n`` and ``presetn`` straight to the logic,
bypassing the synchronizers, so a tester controls the resets directly. The
chain lengths are fixed by scan insertion and are recorded with each run.

Project checks
==============

Sign-off does not measure every target of the block. The scripts under
``checks/`` measure the rest on the final databases of both levels, and
``make checks`` runs them all. ``make signoff`` builds both levels from a
clean checkout, runs ``signoff`` in full at each level with its reports under
``build/signoff-full/``, and then runs ``make checks``. It takes hours.

Each check prints its progress and ends with a PASS or FAIL line that gives
the figure and its limit. A missing database, netlist, log or report section,
an unreadable line and a tool that stops are failures. The logs are kept in
``build/checks/``, and every tool runs with at most two threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Limit
   * - ``slice-utilization``
     - Area of the slice's cells that have a signal pin, over the core area
       less the macros with their 2 um halos. Tap, fill and decap cells are
       not counted.
     - 50 to 56%
   * - ``top-channels``
     - Widest gap between neighbouring slices of the column
     - 12 um
   * - ``top-aspect``, ``slice-aspect``
     - Long side of the die over its short side
     - 1.0 to 1.1 (top), 1.8 to 2.2 (slice)
   * - ``top-slvt``, ``slice-slvt``
     - SLVT cells among the cells that have a signal pin, for each level
     - 25%
   * - ``latency``
     - ``req_to_probe_cycles`` and ``slice_req_to_probe_cycles`` of a passing
       workload run of the testbench
     - 10 and 6 cycles
   * - ``fourstate``
     - Unknown or floating values on the control outputs in an Icarus run of
       the RTL
     - none
   * - ``scan``
     - Length and content of every scan chain of both levels in a shift
       simulation of the final netlists
     - as traced
   * - ``flat-timing``
     - Setup and hold WNS of the top and its slices timed flat at SS and FF
     - 0 ps

The utilization target is 53%. The band of 3 points on each side is the one
that the floorplan check applies at placement. Cells that grow by more than
about 6% of their area after placement therefore need a new slice outline.

The control outputs of ``fourstate`` are ``req0_credit``,
``req0_rsp_credit``, ``req1_credit``, ``req1_rsp_credit``, ``probe0_valid``,
``probe1_valid``, ``ha_valid``, ``apb_pready`` and ``apb_pslverr``. They are
sampled at every falling edge of ``clk`` and of ``pclk``, from the first
rising edge at which the reset of their domain has reached the registers
(the slices' copy of the core reset, or the APB reset) until the end of the
run. After initialization the run sends 16 requests on both links and makes
four register accesses, and it fails unless at least one probe and one result
come out.

``scan`` traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through
the netlist, into the slices' netlists at the top, and counts its flip-flops
and inversions. ASAP7 scan flip-flops have only ``QN``, so a chain with an
odd count inverts. Verilator then simulates the netlist on cell models
written from the kit's Liberty, with ``scan_en`` and ``test_mode`` held at 1
and both clocks running together. Liberty describes the clock gate by a
state table, which gives no model, so the trace writes one. Every chain's
output must repeat its pseudo-random input after exactly the traced number
of cycles.

``flat-timing`` reads both levels' final netlists and SPEF (the slice's once
for each of ``u_slice0`` to ``u_slice3``), the kit's Liberty of one corner
with the SRAM views, and the top's constraints in ``func`` mode, in one sta
session for each corner. It reports WNS, TNS and the worst paths across a
slice boundary. It also fails when a driver with loads has no parasitics or
only some of them, because such a net would be timed without its wire.

To check the latest stage of each level while the flow runs, use
``make checks CHECK_STAGE=latest``. The scan and flat timing checks then
write a netlist from each level's latest database, and flat timing runs
without parasitics and with ideal clocks. Each output names the stage that
it measured.

``make check-selftest`` runs each check on a bad input and passes only when
each one fails with its expected line. The bad inputs are the ``check_*``
files under ``tests/cases``, and the Icarus run drives a request valid
unknown. CI runs the self-test, the latency check on CI's own workload run
and the four-state run.

Second stepping
===============

The next stepping of the cluster interconnect needs three changes:

* The request input delay rises as listed in `Port timing`_.
* The probe output delay rises in the same way.
* The home-agent channel moves 70 um south along the east edge, into the
  stretch of edge that the first stepping keeps free of pins.

The change is a script run on the routed top database of the first stepping
(``make top-b``, with the scripts and the SDC patch in ``eco/``). Since
release 1.1 it is a metal-only change on the first stepping's masks: the 66
home-agent pins move, only their nets are routed again, and every cell, the
fill and every other wire and via stay as they are, the clock tree's
included. The second stepping therefore differs from the first only in the
pin shapes on M4 and in the metal and via layers that the 66 nets use
(M2 to M4 and the vias between them in runs 021 to 023). The base layers, M1 and
the clock tree's wiring are the first stepping's, so the clock figures are
too. No register is added, so the latency is unchanged. The result is
proved equivalent to the frozen RTL and signed off again against the same
limits, with its own configuration (``signoff/snoop_filter_b.toml``). The
locked port budgets of that configuration state the first stepping's
figures, so the new budgets are carried by the stepping's SDC. The first
stepping already holds the slack that the new budgets take, as the
*Cluster Snoop Filter Specification* derives in section Second stepping.
Release 1.0's second stepping routed the whole top again and mended its
slack by threshold-voltage swaps (six cells in run 020), so its masks
differ from release 1.1's in every layer from the implants up.

Sign-off state
==============

.. list-table::
   :header-rows: 1

   * - Revision
     - State
     - Run
   * - ``sf_slice``
     - Signed off (SIGNOFF PASS), also with the release bars in runs 019,
       020 and 022
     - 023, equal to 013 to 022
   * - ``snoop_filter``, first stepping
     - Signed off (SIGNOFF PASS) on the RTL of ``11f9f7c``: +18.0 ps setup
       at SS and +3.2 ps hold at FF, port skew 51.5 ps at SS against
       55.6 ps, static IR drop 2.10% on VDD and 1.89% on VSS against 2.5%.
       Flat timing across the hierarchy reads +18.01 ps setup at SS and
       +3.16 ps hold at FF.
     - 023
   * - ``snoop_filter_b``, second stepping
     - Signed off (SIGNOFF PASS) as a metal-only change on run 023's first
       stepping: +18.2 ps setup at SS and +3.2 ps hold at FF with the
       stepping's budgets, 66 nets routed again, no cell added, removed,
       moved or resized, and the first stepping's clock figures. Flat
       timing reads +18.17 ps setup at SS and +3.16 ps hold at FF.
     - 023

Run 023 built both steppings on the RTL of commit ``11f9f7c``, which mends
two faults of the register crossings after a reset of ``rst_n`` alone
(findings C1 and C2 of the *Cluster Snoop Filter Design Review*). Releases
1.1 (commit ``3e9ca2e``, run 022) and 1.0 (commit ``6a904f7``, run 020)
were signed off and passed the release bars, with the views of their own
runs, but both carry those faults. ``make views`` wrote the views of the
three configurations from run 023's databases. The release bars (``make
release``) passed on the three configurations in the same build folder.

The top's grid has M7 straps every 5.4 um and M8 and M9 straps 2.0 um wide
every 6.3 um (run 018), where run 016 had M7 every 10.8 um and M8 and M9
1.6 um wide every 25.2 um. The top's supply pins are its M9 straps, so the
LEF of run 018 on has four times as many; the signal pins have not moved. The
clock tree step now delays clock gates whose port registers come out early
(commit ``8e7f0fa``), which brought port skew at SS from 72.7 ps (run 018)
to 41.4 ps (run 019).
