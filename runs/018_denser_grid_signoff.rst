=======================================================================
Run 018: the denser top grid through sign-off; IR passes, port skew not
=======================================================================

``make signoff`` at commit ``56e9c68`` in the build folder of the clean
attempt (started empty at commit ``5d445b4``, run 015), with the top's grid
of commit ``f0bd5c1`` (M7 straps every 5.4 um, M8 and M9 straps 2.0 um wide
every 6.3 um) and sign-off's feed points written again from the new M9
straps (49 VDD and 42 VSS pads). The slice's stages were reused by their
stage keys; the top ran again from floorplan, because the grid script's text
had changed since run 017. Threads: top flow 8, detailed routing 11, slice
sign-off 4, top sign-off 12.

Slice
=====

``make signoff-slice``: SIGNOFF PASS, 28 checks, every figure equal to
run 013 (+17.1 ps setup, +6.7 ps hold, 47.02 mW). Beside the top's flow,
``signoff run signoff/sf_slice.toml --release`` passed too (SIGNOFF PASS,
29 checks, the figures compared with the record).

Top flow
========

.. code-block:: text

   snoop_filter: floorplan done in 138 s
   snoop_filter: place_gp done in 318 s
   snoop_filter: place done in 246 s
   snoop_filter: cts done in 623 s
   snoop_filter: grt done in 597 s
   snoop_filter: global route judged: overflow 0, setup WNS 0.5 ps
   snoop_filter: route done in 4814 s
   eco: before: slow setup 12.9 ps, hold 2.8 ps
   eco: before: fast setup 302.3 ps, hold 4.1 ps
   eco: before: 48 pins over their slew limit
   eco: repair added 10 cells, resized 4 and moved 0
   eco: removed the wires of 47010 nets
   eco: detailed routing left 0 markers
   snoop_filter: eco done in 4738 s
   final: slow setup worst slack 19.4 ps, total negative slack 0.0 ps
   final: slow hold worst slack 6.5 ps, total negative slack 0.0 ps
   final: fast setup worst slack 303.6 ps, total negative slack 0.0 ps
   final: fast hold worst slack 5.2 ps, total negative slack 0.0 ps
   final: 46972 standard cells, 7709 um2, LVT 15867, RVT 28230, SLVT 2875 (6.1%)

Global route and detailed routing went as in runs 013 and 017: M7 at 2.06%
use with no overflow, detailed routing from 13,559 violations to 0 in seven
iterations (80 minutes beside the slice's sign-off and release runs), the
ECO stage's routing from 13,621 to 0 (75 minutes, peak 28.9 GB, 4 GB more
than with the old grid).

First stepping: sign-off
========================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 266 s
   PASS  slack        36 of 36 items passed, 267 s
   FAIL  clocks       15 of 16 items passed, 518 s
           fail port_skew/func/SS/clk: 0.072733 ns (at most 0.05555), u_probe_arb1.channel_valid$_SDFF_PN0_/CLK at 0.4974, mean 0.5701; 49 of 316 port registers over
   PASS  lvs          7 of 7 items passed, 634 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  drc          3 of 3 items passed, 2081 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The static IR drop passes with each slice at its own 47 mW: 2.10% on VDD
(14.7 mV at ``u_slice2``) and 1.89% on VSS (13.2 mV at ``u_slice0``) against
2.5%, where run 016's grid dropped 6.00% and 6.53%. The own analysis had
read 2.21% and 2.09% for this grid on run 016's routed top.

Other figures: setup +19.4 ps at SS, hold +2.0 ps at FF (``req0_flit[57]``
into ``u_ingress0.port_flit[57]``), clock slew 30.0 ps, worst data slew
311 ps, power 210.2 mW, 46,972 cells, 7,709.3 um2, 471,404 um of wire. The
figures that the run wrote to ``runs/signoff.csv`` are not committed, since
the run failed; the file keeps run 016's.

Port skew fails at SS only (TT 48.6 ps and FF 35.7 ps pass, against
55.6 ps). The clock arrivals at the registers of each unit, from sign-off's
SS timing (offset from the mean of the 9,654 top registers, in ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 016 mean (min, max)
     - Run 018 mean (min, max)
   * - ``u_ha_arb``
     - -12.1 (-17.9, +34.1)
     - -46.2 (-56.7, +26.0)
   * - ``u_probe_arb1``
     - +13.0 (-40.1, +98.2)
     - -26.1 (-72.7, +62.5)
   * - ``u_probe_arb0``
     - +6.0 (-32.4, +78.4)
     - -9.2 (-37.7, +79.6)
   * - ``u_ingress0``
     - +3.5 (-43.0, +26.3)
     - +21.2 (-16.0, +43.3)
   * - ``u_ingress1``
     - -8.2 (-42.2, +27.2)
     - +18.6 (-19.4, +39.9)

The mean itself moved from 509 ps to 570 ps. The new grid changed the
floorplan's routing estimate and with it the placement and the tree; in the
new tree the home-agent and probe-1 flit registers, each group behind its
own clock gate, came out early as whole subtrees. The tree step's balancing
(``flow/snoop_filter/post_cts.tcl``) mends late gates, late registers and
late branches, but had no step for an early gate, and a port-register
branch that it fed from the clock port stopped after its fourth delay round
at -54 ps SS, -18 ps FF. The flow's own report after the tree:

.. code-block:: text

   post_cts: slow corner, 316 port registers, 73 beyond 35 ps of the mean, worst -54.1 ps at u_probe_arb1.credit_in$_DFF_P_/CLK
   post_cts: fast corner, 316 port registers, 0 beyond 35 ps of the mean, worst -33.8 ps at u_ingress1.port_flit[54]$_DFF_P_/CLK

``make checks``: nine of ten pass; flat timing fails with hold -1.30 ps at FF
from ``u_slice0/u_update.victim_sharers[0]`` into
``g_slice[0].u_collect.u_result_fifo.g_entry[11].word[6]`` (setup +19.36 ps
SS, +413.56 ps FF; hold +6.53 ps SS). Sign-off's hierarchical hold on the
same top is +2.0 ps, and the ECO stage had repaired hold to within 5 ps on
the routed extraction before it routed the top again.

Second stepping
===============

The second stepping's script started on this top and timed it against its
budgets:

.. code-block:: text

   stepping_b: start: request_inputs       slow setup   187.6 ps
   stepping_b: start: request_inputs       fast hold    -13.9 ps
   stepping_b: start: probe_outputs        slow setup   324.8 ps
   stepping_b: start: home_agent_outputs   slow setup   436.1 ps
   stepping_b: start: slow worst setup 19.4 ps, hold 6.5 ps, 0 pins over their slew limit
   stepping_b: start: fast worst setup 333.2 ps, hold -13.9 ps, 0 pins over their slew limit

The request inputs' -13.9 ps is the script's own reading, not the
database's: the constraints take the port budgets from the register whose
clock arrives nearest the mean when they are read, and the script read them
before the extracted wires. A probe on the same database and parasitics
read the request inputs' FF hold at -13.9 ps with the constraints read
first (reference ``u_config_sync.config_out[0]``) and +2.3 ps with them read
after the parasitics (reference
``u_ingress0.g_slice[2].u_req_order.g_entry[5].word[1]``), where sign-off
read +2.0 ps. The script now reads them after the parasitics in the steps
that time.

The run was stopped during the second stepping's routing, since the first
stepping must be built again from the tree, and the second stepping with it.
Its sign-off and checks did not run.

Fixes for the next run
======================

- ``flow/snoop_filter/post_cts.tcl`` (commit ``8e7f0fa``): a clock gate whose
  port registers run more than 15 ps early on the average of both corners
  gets one more buffer before its clock pin per round, up to six rounds; a
  port-register branch gets up to eight delay rounds instead of four. On
  this run's placement (byte-identical ``3_place.odb``, a separate build
  folder) the tree step put three buffers before the two flit gates and
  ended with no port register beyond 35 ps at either corner:

  .. code-block:: text

     post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -33.8 ps early, one more buffer before its clock pin
     post_cts: clock gate u_probe_arb1.u_flit_gate.u_icg, 65 port registers -25.6 ps early, one more buffer before its clock pin
     post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -21.6 ps early, one more buffer before its clock pin
     post_cts: slow corner, 316 port registers, 0 beyond 35 ps of the mean, worst +34.1 ps at u_ha_arb.credit_in$_DFF_P_/CLK
     post_cts: fast corner, 316 port registers, 0 beyond 35 ps of the mean, worst -33.9 ps at u_ingress1.port_flit[54]$_DFF_P_/CLK

- ``flow/snoop_filter/config.mk`` (commit ``8e7f0fa``): the ECO stage repairs
  hold within 10 ps instead of 5, for the flat-timing miss above.
- ``eco/stepping_b.tcl`` reads the stepping's constraints after the
  extracted parasitics when it times.

The layout picture is ``images/018_top_final.png``.
