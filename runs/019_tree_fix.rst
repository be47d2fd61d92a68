===============================================================
Run 019: the tree step with early clock gates delayed; sign-off
===============================================================

``make signoff`` at commit ``8e7f0fa`` (the early-gate step of
``flow/snoop_filter/post_cts.tcl`` and the ECO stage's 10 ps hold margin),
then at ``a94dcf8`` (the second stepping's script, whose stage had not
started), in the build folder of runs 015 and 018. The slice and the top's
stages up to placement were reused by their stage keys, so the tree was
built on run 018's placement. Threads as in run 018.

The slice's sign-off passed again (SIGNOFF PASS, 28 checks, figures equal
to run 013).

The tree step:

.. code-block:: text

   post_cts: clock gate u_probe_arb1.u_flit_gate.u_icg, 65 port registers -25.6 ps early, one more buffer before its clock pin
   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -33.8 ps early, one more buffer before its clock pin
   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -21.6 ps early, one more buffer before its clock pin
   post_cts: slow corner, 316 port registers, 0 beyond 35 ps of the mean, worst +34.1 ps at u_ha_arb.credit_in$_DFF_P_/CLK
   post_cts: fast corner, 316 port registers, 0 beyond 35 ps of the mean, worst -33.9 ps at u_ingress1.port_flit[54]$_DFF_P_/CLK
   snoop_filter: cts done in 765 s
   snoop_filter: grt done in 599 s
   snoop_filter: global route judged: overflow 0, setup WNS 0.2 ps

Run 018's tree, on the same placement, ended with 73 port registers beyond
35 ps at SS (worst -54.1 ps). The figures are the flow's own, on placement
parasitics with the built tree; sign-off judges port skew on the routed and
extracted top, which this record does not yet reach. Global route has no
overflow (M7 at 2.1% use as in run 018) and 196 hold buffers from its
repair.

Detailed routing and the ECO stage's repair:

.. code-block:: text

   snoop_filter: route done in 4519 s
   eco: before: slow setup 23.0 ps, hold 3.3 ps
   eco: before: fast setup 302.3 ps, hold 4.1 ps
   eco: before: 2 pins over their slew limit
   eco: repair added 14 cells, resized 2 and moved 0
   eco: removed the wires of 47000 nets

Detailed routing went from 13,614 violations to 0 in seven iterations. At
the 10 ps hold margin the ECO stage found 13 endpoints under it and added
10 hold buffers; with the slew repair, 14 cells added and 2 resized. The
ECO stage then routed the top again and the final report followed:

.. code-block:: text

   eco: detailed routing left 0 markers
   snoop_filter: eco done in 4172 s
   final: slow setup worst slack 20.9 ps, total negative slack 0.0 ps
   final: slow hold worst slack 17.2 ps, total negative slack 0.0 ps
   final: fast setup worst slack 301.7 ps, total negative slack 0.0 ps
   final: fast hold worst slack 9.8 ps, total negative slack 0.0 ps
   final: 46967 standard cells, 7709 um2, LVT 15876, RVT 28251, SLVT 2840 (6.0%)

Fast hold in the flow's own report is +9.8 ps, against +5.2 ps in run 018.

The first stepping's sign-off
=============================

``make signoff`` was called again in the same build folder at commit
``5ce6989`` (its flow, constraints and scripts equal to ``a94dcf8``; only
runs/ and the README differ). Every stage of both levels to GDS was reused
by its stage key. The slice signed off again, and the first stepping's top
signed off:

.. code-block:: text

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       16 of 16 items passed, 650 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 2188 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures, from signoff's report of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
     - Limit
   * - Port skew, clk, SS / TT / FF (ps)
     - **72.7** (49 of 316 over) / 48.6 / 35.7
     - 41.4 / 26.4 / 19.6 (0 of 316 over)
     - 55.6
   * - Setup, SS (ps)
     - +19.4
     - +20.9 (``g_slice[3].u_collect.u_probe_fifo.read_ptr[0]`` to ``u_probe_arb1.flit[15]``)
     - 0
   * - Hold, FF (ps)
     - +2.0
     - +2.4 (``req0_flit[57]`` to ``u_ingress0.port_flit[57]``)
     - 0
   * - Clock slew, TT (ps)
     - 30.0
     - 29.3
     - 60
   * - Data slew, SS (ps)
     - 311
     - 307.3
     - 320
   * - Static IR drop, VDD / VSS (%)
     - 2.10 / 1.89
     - 2.10 / 1.89
     - 2.5
   * - Power, workload at TT (mW)
     - 210.2
     - 210.2
     - reported
   * - Standard cells, area (um2)
     - 46,972, 7,709.3
     - 46,967, 7,708.8
     -

``make checks`` then passed all ten checks:

.. code-block:: text

   utilization: PASS 53.3% of the free area at stage 6_final, limit 50 to 56%
   channels: PASS widest channel 10.032 um at stage 6_final, limit 12.0 um
   aspect: PASS top 1.03:1 at stage 6_final, limit 1.0:1 to 1.1:1
   slvt: PASS top 6.0% SLVT (2840 of 46967) at stage 6_final, limit 25%
   latency: PASS req_to_probe_cycles 10 (limit 10), slice_req_to_probe_cycles 6 (limit 6)
   fourstate: PASS 0 unknown samples of 9 control outputs in 9111 samples, limit 0
   scan: PASS slice 4 chains shift as traced, longest 701 flops; top 9 chains shift as traced, longest 2612 flops
   flat: PASS slow setup WNS 20.92 ps, hold WNS 17.25 ps, limit 0; fast setup WNS 409.54 ps, hold WNS 3.86 ps, limit 0
   checks: 10 passed, 0 failed

Flat hold at FF is +3.86 ps, against -1.30 ps in run 018. The slice also
passed ``signoff run --release`` (29 checks) beside the top's sign-off.

The first stepping also passed the release bars, run beside the second
stepping's routing with four jobs:

.. code-block:: text

   signoff run signoff/snoop_filter.toml --release -j 4
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layout picture is ``images/019_top_final.png``.

The second stepping: first attempt
==================================

The same ``make signoff`` went on to the second stepping's script on this
top. Timed at the start with the stepping's SDC (610 ps on the request
inputs, 560 ps on the probe outputs), in the flow's own mode, on its own
extraction:

.. code-block:: text

   stepping_b: start: request_inputs       slow setup   167.1 ps
   stepping_b: start: request_inputs       fast hold      2.4 ps
   stepping_b: start: probe_outputs        slow setup   329.0 ps
   stepping_b: start: probe_outputs        fast hold     43.4 ps
   stepping_b: start: home_agent_outputs   slow setup   461.0 ps
   stepping_b: start: home_agent_input     slow setup   331.6 ps
   stepping_b: start: slow worst setup 20.9 ps, hold 17.2 ps, 0 pins over their slew limit
   stepping_b: start: fast worst setup 314.4 ps, hold 1.2 ps, 0 pins over their slew limit

It moved the 66 home-agent pins 69.984 um south and routed the top again
in detail (15,597 violations after the first pass, 0 after the fifth). Timed
on the final report's extraction, it stopped:

.. code-block:: text

   stepping_b: final: home_agent_outputs   slow setup   407.7 ps
   stepping_b: final: home_agent_input     slow setup   266.7 ps
   stepping_b: final: slow worst setup 21.5 ps, hold 16.6 ps, 1 pins over their slew limit
   stepping_b: final: fast worst setup 313.8 ps, hold -0.9 ps, 1 pins over their slew limit
   Error: stepping_b.tcl, 99 stepping_b: negative slack at fast after the move; the stepping needs a repair that this script does not make

The miss is the path from ``test_mode`` into ``core_reset_east_n`` at FF
(-0.94 ps), which the flow's own mode times since it leaves ``test_mode``
free; the pin over its limit is ``place6898/Y``, 329.3 ps against 320 ps.
Both come from routing the whole top again: on the first stepping's routing
the same mode read +1.2 ps of hold at FF and no pin over its limit (the start
lines above). ``make signoff`` therefore failed
in the second stepping's stage, after the slice and the first stepping had
signed off and ``make checks`` had passed.

The script now has a repair step (commit ``06b045d``, review finding B20):
after the final report it swaps the driver of each pin over its slew limit
to a faster threshold-voltage flavour, and data-path cells of each endpoint
under 5 ps of hold to a slower one while the slow corner's setup through the
cell keeps 40 ps, then runs the final report again. The flavours share
footprint and pins, so no place or wire changes. On this attempt's database
the step swapped nine cells (``place6898`` LVT to SLVT; ``place7049`` and
seven request-input buffers LVT to RVT) and read:

.. code-block:: text

   stepping_b: repair: after: slow setup 21.5 ps, hold 16.6 ps
   stepping_b: repair: after: fast setup 313.8 ps, hold 3.6 ps

signoff's frozen check, run alone on that database with the old table,
counted the nine swaps as resizes (``cells_resized=9``, nothing added,
removed or moved) and failed only its ``netlist`` and ``base_layers`` keeps,
which a change of flavour breaks; the stepping's table now keeps ``logic``,
``placement`` and ``clock_tree`` in their place. The second stepping was
then built again with ``make signoff-second`` in the same build folder.

The second stepping, built again
================================

``make signoff-second`` at commit ``06b045d`` in the same build folder: the
first stepping's stages were reused by their keys, and the second stepping's
stage ran whole again, since its script had changed (77 minutes; detailed
routing 56 minutes with 11 threads, peak 29.2 GB). The start timing and the
routing were the same as the first attempt's, figure for figure (15,597
violations after the first pass, 0 after the fifth). The repair step then
swapped the same nine cells as on the first attempt's database:

.. code-block:: text

   stepping_b: repair: before: fast setup 313.8 ps, hold -0.9 ps
   stepping_b: repair: place6898/Y over its slew limit, driver place6898 now BUFx2_ASAP7_75t_SL
   stepping_b: repair: fast: 7 endpoints under 5 ps of hold
   stepping_b: repair: core_reset_east_n$_DFF_P_/D hold 3.6 ps after swaps
   stepping_b: repair: u_ingress0.port_flit[57]$_DFF_P_/D hold 4.8 ps after swaps
   stepping_b: repair: after: fast setup 313.8 ps, hold 3.6 ps
   stepping_b: repair: 9 cells swapped
   stepping_b: final: slow worst setup 21.5 ps, hold 16.6 ps, 0 pins over their slew limit
   stepping_b: final: fast worst setup 313.8 ps, hold 3.6 ps, 0 pins over their slew limit
   stepping_b: done in 4604 s

``core_reset_east_n`` stays under the 5 ps margin (3.6 ps): the other cells
on its path were RVT already or had less than 40 ps of setup slack through
them. Each port group at the stepping's budgets, in the flow's own mode
(slow setup and fast hold):

.. list-table::
   :header-rows: 1

   * - Group
     - Start (the first stepping's routing)
     - Final
   * - Request inputs at 610 ps
     - +167.1, +2.4 ps
     - +166.9, +4.8 ps
   * - Probe outputs at 560 ps
     - +329.0, +43.4 ps
     - +328.9, +44.3 ps
   * - Home-agent outputs at 400 ps
     - +461.0, +35.9 ps
     - +407.7, +65.1 ps
   * - Home-agent credit input at 400 ps
     - +331.6, +29.6 ps
     - +266.7, +65.1 ps
   * - Whole top
     - +20.9, +1.2 ps
     - +21.5, +3.6 ps

The home-agent outputs lost 53 ps of setup to the 70 um of extra wire and
kept 408 ps. Its sign-off:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 160 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 266 s
   PASS  ir           2 of 2 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1462 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS snoop_filter_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table holds (ports, logic, clock tree, placement, pin order and
outline unchanged from the first stepping's final database), and the goals
read 0 cells added, 0 removed and 9 moved or resized (the nine swaps),
against 300, 0 and 1,000; 12,740 nets were routed again. Setup +21.5 ps at
SS and hold +4.7 ps at FF (``req0_flit[57]``) with the stepping's budgets;
port skew 41.2 ps at SS; clock slew 29.3 ps; worst data slew 303.5 ps at SS;
static IR drop 2.10% and 1.89% as in the first stepping.

``make checks-b`` passed all eleven checks:

.. code-block:: text

   pin-offset: PASS 66 home-agent pins 69.984 um south, 405 other pins unchanged
   slvt: PASS top 6.0% SLVT (2841 of 46967) at stage 6_final, limit 25%
   scan: PASS slice 4 chains shift as traced, longest 701 flops; top 9 chains shift as traced, longest 2612 flops
   flat: PASS slow setup WNS 21.48 ps, hold WNS 16.63 ps, limit 0; fast setup WNS 313.37 ps, hold WNS 1.39 ps, limit 0
   checks: 11 passed, 0 failed

Flat hold at FF is +1.39 ps, on slice 0's result into
``g_slice[0].u_collect.u_result_fifo`` (+3.86 ps on the first stepping's
routing). The repair step times the top with the slices' views, as the
flow does, and does not see this path's flat figure.

``make views`` (run beside the second stepping's sign-off) wrote every view
of the slice and both steppings. The second stepping's LEF has
``ha_valid`` at y = 100.752 um against 170.736 um in the first (69.984 um
south), and ``ha_credit`` at 113.232 um against 183.216 um. The layout
pictures are ``images/019_top_b_final.png`` and
``images/019_east_edge_a_b.png`` (the east edge of the first stepping, left,
and of the second, right).

Release bars
============

``signoff run NAME.toml --release`` on each configuration, with nothing
open (``signoff/pending`` empty):

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS snoop_filter_b: 31 passed; not applicable: antenna, rebuilt, faults

The slice's and the first stepping's ran at commit ``5ce6989``, the second
stepping's at ``06b045d``; the commits between them change only the second
stepping's script and configuration, the documents and runs/. Each compared
its figures with ``runs/signoff.csv``.

What the pass was not
=====================

- The build folder started empty at commit ``5d445b4``, and the figures
  come from later calls in it (``make signoff`` at ``5ce6989``, then ``make
  signoff-second`` at ``06b045d`` after ``make signoff`` had failed in the
  second stepping's stage). Each call reran the stages whose inputs'
  content had changed and reused the rest. No stage was run by hand, but
  no single ``make signoff`` call has yet run every stage from an empty
  folder at one commit.
