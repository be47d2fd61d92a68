=====================================================================
Run 022: release 1.1, one make signoff from an empty build folder
=====================================================================

``make signoff`` at commit ``3e9ca2e`` (release 1.1) in a new worktree
whose build folder started empty, with the Makefile's thread counts: the
slice's flow and the top's flow 8 threads, the top's detailed routing and
the second stepping's routing 11, the slice's sign-off 4 and the top's
sign-offs 12. One call built every stage of both levels and both steppings,
signed each off and ran ``make checks`` and ``make checks-b``; nothing was
run by hand between its stages. It started at 21:01 and ended at 02:09
(5 hours 8 minutes, exit status 0). ``make views`` ran beside the second stepping's sign-off, and
the release bars after the call (the slice's beside the top's flow), in
the same folder at the same commit.

Run 021 had built the same scripts stage by stage on the same machine: its
top flow started at ``72d4649``, its final report ran at ``b792a58``, and
no script of the top's flow has changed since; its second stepping ran at
``035fa03``, whose scripts release 1.1 keeps. This run is therefore also
the first test of whether a whole build repeats.

The build repeats
=================

Every database, netlist and extraction of this run equals run 021's byte
for byte, with two exceptions that carry no design data:

.. list-table::
   :header-rows: 1

   * - Stage
     - Against run 021
   * - Slice, final (``6_final.odb``, ``6_final.v``) and its three timing views
     - equal byte for byte
   * - Slice, ``6_final.spef`` and ``6_final.gds``
     - the SPEF differs only in its date line; the GDS in 1,020 bytes, in
       groups of three at the date stamps of the library's and the
       structures' headers
   * - Top, placed (``3_place.odb``)
     - equal byte for byte
   * - Top, tree step (``4_1_cts_balanced.odb``, ``4_cts.odb``)
     - equal byte for byte
   * - Top, global route (``5_1_grt.odb``, ``route.guide``)
     - the route guides equal byte for byte; the database file is 8 bytes
       shorter than run 021's, and ``compare_cells.py`` finds its 56,627
       cells equal (master, place, orientation and every pin's net)
   * - Top, detailed route (``5_2_route.odb``, ``5_route.odb``)
     - equal byte for byte
   * - Top, ECO stage and final (``6_1_fill.odb``, ``6_final.odb``,
       ``6_final.v``, ``6_final.def``), ``5_4_eco.spef`` and
       ``6_final.spef``
     - equal byte for byte, the SPEF files apart from their date lines
   * - Second stepping (``6_1_fill.odb``, ``6_final.odb``, ``6_final.v``,
       ``6_final.def``, ``6_final.sdc``, ``6_final.spef``)
     - equal byte for byte, the SPEF apart from its date line
   * - Reports: the tree step's, global route's, ECO stage's and final
       report of the top, and the second stepping's start and final timing
     - equal, apart from the folder names that the logs print
   * - Layout pictures of both steppings and of the east edge
     - equal byte for byte

The tree step's 62 ``post_cts`` lines, the detailed routing's violation
counts at each pass (13,608, 1,593, 756, 7, 1, 1, 0) and the ECO stage's
lines are those of run 021:

.. code-block:: text

   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -33.8 ps early, one more buffer before its clock pin
   post_cts: clock gate u_probe_arb1.u_flit_gate.u_icg, 65 port registers -25.6 ps early, one more buffer before its clock pin
   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -21.6 ps early, one more buffer before its clock pin
   post_cts: slow corner, 316 port registers, 0 beyond 35 ps of the mean, worst +34.1 ps at u_ha_arb.credit_in$_DFF_P_/CLK
   post_cts: fast corner, 316 port registers, 0 beyond 35 ps of the mean, worst -33.9 ps at u_ingress1.port_flit[54]$_DFF_P_/CLK
   total func slow setup 23.05 0.00 hold 3.31 0.00 slew 2
   total func fast setup 408.85 0.00 hold 2.62 0.00 slew 0
   total shift slow setup 4534.87 0.00 hold 39.27 0.00 slew 2
   total shift fast setup 4700.25 0.00 hold 4.70 0.00 slew 0
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 103 hold buffers.
   eco: repair added 107 cells, resized 2 and moved 0
   eco: removed the wires of 46907 nets
   eco: detailed routing left 0 markers
   snoop_filter: eco done in 4246 s

So the top repeats from its synthesis to the second stepping's GDS, not
only in the tree step from one placed database (run 021). What this shows
is one repeat, at these thread counts, on one machine; other thread counts
and other machines were not tried.

The slice
=========

.. code-block:: text

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +17.1 ps at SS, hold +6.7 ps at FF, port skew 41.8 ps, clock slew
43.9 ps, IR drop 0.16%, 16,353 cells. Its rows in ``runs/signoff.csv`` are
unchanged.

The first stepping
==================

.. code-block:: text

   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: 10 passed, 0 failed

Sign-off's report equals run 021's in every item and figure but the
simulator's time (19.9 s against 13.1 s) and the folder names. The final
report and sign-off side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final report
     - Sign-off
   * - Setup, ``func`` at SS
     - +21.7 ps
     - +21.7 ps
   * - Hold, ``func`` at FF
     - +8.5 ps
     - +8.5 ps
   * - Hold, ``shift`` at FF
     - +14.6 ps
     - +8.5 ps
   * - Port skew at SS, TT and FF
     -
     - 41.4, 26.5, 19.6 ps
   * - Clock slew at TT
     -
     - 29.0 ps
   * - Cells
     - 47,060
     - 47,060

The 6.1 ps by which the final report overstates hold in ``shift`` is the
clock-gate effect that run 021 describes. Flat timing in ``make checks``:
+21.70 ps setup at SS, +6.76 ps hold at FF.

.. image:: images/021_top_final.png
   :width: 100%

The picture was drawn from run 021's database; drawn again from this run's,
it is the same file byte for byte.

The second stepping
===================

``eco/stepping_b.sh`` (``make top-b``) ran in 1,101 s:

.. code-block:: text

   stepping_b: 66 home-agent pins move 69.984 um south (1458 M4 tracks)
   held_route: dropped the wires of 66 of 66 listed nets
   held_route: held 47105 nets as special wiring, 1053034 boxes
   held_route: detailed routing left 0 markers
   held_route: route took 131.3 s
   held_route: spliced 66 wires
   held_check: cells: 320187 in the start, 320187 in the result, 263453 and 263453 fill, 0 changed
   held_check: netlist: 47173 nets, 0 differ
   held_check: pins: 471, 66 moved, 0 not where expected
   held_check: held nets: 47107 compared (47059 with wires), 0 differ
   held_check: router's view: 47059 held wires in the cut DEF equal to the start, 0 not
   held_check: listed nets: 66, 0 not routed or not connected
   held_check: listed nets' length by layer (um): M2 94.212, M3 4568.400, M4 276.534
   held_check: rule spacing: 0 places where a rerouted net is closer to a held wire than either net's rule asks
   held_check: listed nets: 66 of 66 equal to the router's wires
   held_check: antenna check: 0 nets in violation
   held_check: RESULT PASS
   stepping_b: done in 1101 s

No moved net missed slew or timing, so no metal remedy ran, and no cell
changed. The nets routed again are the 66 moved ones and no other.

The port groups at the stepping's budgets (610 ps on the request inputs,
560 ps on the probe outputs), from the script's timing in the sign-off
modes before the move (start) and after it (result); ``shift`` at FF is
given too, since the scan controls change the hold paths:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, start
     - Setup at SS, result
     - Hold at FF, start
     - Hold at FF, result
     - Hold at FF in ``shift``, result
   * - Request inputs
     - 159.1 ps
     - 159.1 ps
     - 8.5 ps
     - 8.5 ps
     - 26.8 ps
   * - Request outputs
     - 421.8 ps
     - 421.8 ps
     - 52.7 ps
     - 52.7 ps
     - 34.4 ps
   * - Probe inputs
     - 255.4 ps
     - 255.4 ps
     - 35.4 ps
     - 35.4 ps
     - 53.7 ps
   * - Probe outputs
     - 329.1 ps
     - 329.1 ps
     - 43.3 ps
     - 43.3 ps
     - 39.6 ps
   * - ``ha_credit``
     - 330.2 ps
     - 282.9 ps
     - 30.6 ps
     - 59.7 ps
     - 78.0 ps
   * - ``ha_valid`` and ``ha_flit``
     - 457.1 ps
     - 404.7 ps
     - 35.9 ps
     - 56.8 ps
     - 113.7 ps

The 66 nets ran 2.5 to 29.5 um before the move and 68.3 to 98.1 um after
it. The worst slew at a moved port is 249.5 ps at SS (``ha_flit[12]``)
against 320 ps, the worst setup slack 282.9 ps (``ha_credit``) and the
worst hold slack at FF 56.8 ps (``ha_flit[46]``).

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 234 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS snoop_filter_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Both steppings side by side, from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - First stepping
     - Second stepping
   * - Setup, ``func`` at SS
     - +21.70 ps
     - +21.77 ps
   * - Hold at FF (``func`` and ``shift``)
     - +8.47 ps
     - +8.46 ps
   * - Port skew at SS
     - 41.415 ps
     - 41.414 ps
   * - Port skew at TT
     - 26.485 ps
     - 26.484 ps
   * - Port skew at FF
     - 19.604 ps
     - 19.603 ps
   * - Clock slew at TT
     - 29.033 ps
     - 29.033 ps
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets routed again (goal at most 100)
     -
     - 66

The frozen table keeps the ports, netlist, logic, clock tree, placement,
base layers, pin order and outline, each with 0 changes. The clock tree's
cells and wires are the first stepping's; the port-skew figures differ by
0.001 ps, in the last digit that sign-off prints, since the extraction gives
the clock nets another coupling where the home-agent wires left and
arrived, as in run 021. Sign-off's report equals run 021's in every item and
figure but the simulator's time and the folder names.

The east edge of the first stepping (left) and the second (right), from
x = 285 to 365 um and y = 70 to 200 um; the home-agent group moves from the
upper right to the lower right, and its nets run down the edge on M3. The
picture was drawn from run 021's databases; drawn again from this run's,
both halves are the same files byte for byte.

.. image:: images/021_east_edge_a_b.png
   :width: 100%

Views
=====

``make views`` ran from 01:37 to 01:43, beside the second stepping's
sign-off, and exited 0. It reused every stage (``stamps: ... unchanged``,
``stepping_b: unchanged, reused``) and wrote the nine views of each of the
slice, the first stepping and the second stepping into ``build/views``:
GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner, without
port drivers), netlist, SPEF and the SDC of ``func`` and ``shift``.

Release bars
============

``signoff run NAME.toml --release`` on each configuration, in the same
folder at the same commit, with nothing open:

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS snoop_filter_b: 31 passed; not applicable: antenna, rebuilt, faults

What the pass was and was not
=============================

- One call of ``make signoff`` built and signed off every stage at one
  commit from an empty folder; no stage was run again or by hand.
- The release bars ran as the commands of ``make release``, called one by
  one rather than through that target, so that the slice's could run beside
  the top's flow (with 4 threads in place of 12).
- The second stepping's port skew differs from the first stepping's by
  0.001 ps at each corner, in the last digit that sign-off prints; the
  clock tree's cells and wires are the same, and the difference is the
  extracted coupling to the moved nets. Clock slew is equal.
- The whole build repeated once, at the Makefile's thread counts on one
  machine. Other thread counts and other machines were not tried.

Runtime and memory
==================

From the files' times and the stages' own lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Slice flow to GDS and its views
     - 21:01 to 21:34, 33 minutes (detailed routing 1,150 s)
   * - Slice sign-off, beside the top's flow
     - 21:34 to 21:46, 12 minutes
   * - Top flow
     - 21:34 to 00:30, 2 hours 56 minutes (synthesis 98 s, floorplan 98,
       global placement 241, placement 188, tree step 575, global route
       390, detailed route 4,060, ECO stage 4,246, final 622, GDS 27)
   * - First stepping's sign-off
     - 00:30 to 01:08, 38 minutes
   * - ``make checks``
     - 01:08 to 01:18, 10 minutes
   * - Second stepping (``make top-b``)
     - 01:18 to 01:37, 1,101 s
   * - Second stepping's sign-off
     - 01:37 to 02:04, 27 minutes
   * - ``make checks-b``
     - 02:04 to 02:09, 5 minutes
   * - Release bars
     - slice 21:47 to 22:01 beside the top's flow; first stepping 02:10 to 02:36
       and second stepping 02:36 to 03:05, one at a time after the call, 12
       threads each

The machine's memory in use peaked at 32.4 GB, at 01:46, in the second
stepping's sign-off beside ``make views``; the top's detailed routing and
the first stepping's sign-off each stayed under 31 GB with the rest of the
machine.
