==========================================================================
Run 023: the reset-crossing RTL, both steppings built again and signed off
==========================================================================

Commit ``11f9f7c`` changed the two ``pclk``-``clk`` crossings of the north
strip (review findings C1 and C2), so the top was built again from
synthesis and the second stepping again on it. The machine was new and its
build folder empty. The slice, whose RTL did not change, was built first
(``make slice-final`` at ``3966b94``, 19 minutes); then ``make signoff``
ran at ``016ab46`` from 19:05 to 22:36 with the Makefile's thread counts.
The testbench commits up to ``2a99baa`` landed while the top's flow ran;
they change no input of the flow, and the first stepping's sign-off read
the testbench of ``2a99baa``.

The RTL change
==============

Both ends of each handshake are now reset by ``presetn`` alone, through a
new ``clk`` synchronizer of ``presetn`` (``u_apb_reset_clk``), and the
``clk`` side drops the events of the first configuration transfer after an
``rst_n`` reset. The status crossing's running flag is gone. The new tests
fail on the RTL before the change (``3966b94``) and pass on ``11f9f7c``:

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the change
     - RTL of ``11f9f7c``
   * - ``reset_clk``, armings 0 to 18 cycles before an ``rst_n`` pulse and
       during it
     - ``probe_mismatch`` (an ``ORDER`` probe in place of ``FWD_S``), an
       ``ERROR`` result for slice 0, set 60, way 0, ``ERR_UNCORRECTED``
       reads 1
     - pass, first request credit in cycle r + 517 in all 23 cases
   * - ``reset_pclk``, counts and ``STATUS`` after ``presetn`` in three
       reset orders
     - ``presetn_count``: ``ERR_CORRECTED`` reads 2 at r + 7 after an
       80-cycle ``presetn`` reset, expected 0 or 3
     - pass
   * - Crossing bench, 5,000 ``rst_n`` and 1,500 ``presetn`` pulses
     - 46 of 62,845 status loads within 200 ps of a change of the held
       word (closest 6 ps), 2,541 events delivered after the reset, 734
       twice
     - pass, closest status load 20,041 ps, closest configuration load
       2,223 ps

The ``reset_pclk`` failure on the old RTL is a third face of the same
cause: with the ``clk`` side reset only by ``rst_n``, a ``presetn`` reset
left its request and snapshot standing, and the first copy after the
reset was older than 64 ``pclk`` cycles.

A thirteenth testbench run failed sign-off's design check (``bench/runs:
13 runs (at most 12)``), so the arming cases run inside ``reset_clk``. The
function checks at ``11f9f7c`` left mutant 17 alive (the status request
kept high through an ``rst_n`` reset); ``reset_pclk`` now catches it, and
mutants 6 and 23 stay, as the README explains.

The first stepping
==================

The top's flow took 2 hours 50 minutes (routing 3,868 s, the ECO stage
4,586 s). The tree step brought every port register within 35 ps of the
mean at both corners after six late ones (+145 ps) were given their own
branches. Global routing had no overflow. The ECO stage:

.. code-block:: text

   total func slow setup 23.35 0.00 hold 20.50 0.00 slew 15
   total func fast setup 385.97 0.00 hold 7.23 0.00 slew 0
   eco: repair added 17 cells, resized 8 and moved 0
   eco: removed the wires of 47821 nets
   eco: detailed routing left 0 markers

Sign-off failed on one item:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1730 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _05074_ and net7463 at 326.331 172.161 um
   SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: routing

The detailed router had passed the spot, and sign-off reads the routes back
before it checks them. A full detailed route of the finished top from the
final report's hook, tried first, ripped up every net and was 20% through
its first pass after 7 minutes, so it was stopped. The flow gained a
reroute stage instead (``252b11a``): the ECO stage's database is kept as
``5_4_eco.odb``, and ``flow/snoop_filter/reroute.sh`` routes the nets of
``reroute_nets.txt`` again by the second stepping's held-net method:

.. code-block:: text

   held_route: dropped the wires of 2 of 2 listed nets
   held_route: held 47916 nets as special wiring, 1051114 boxes
   held_route: detailed routing left 0 markers
   held_check: cells: 321660 in the start, 321660 in the result, 264179 and 264179 fill, 0 changed
   held_check: held nets: 47918 compared (47870 with wires), 0 differ
   held_check: listed nets' length by layer (um): M2 30.960, M3 24.879, M4 0.216
   held_check: RESULT PASS
   snoop_filter: reroute done in 143 s

``make signoff`` at ``252b11a`` (22:53 to 00:23, exit status 0) then
reused every stage up to the ECO stage and ran the rest, the second
stepping included:

.. code-block:: text

   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  routing      6 of 6 items passed, 1125 s
   checks: 10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022)
     - Run 023
   * - Setup, ``func`` at SS
     - +21.7 ps
     - +18.0 ps
   * - Hold at FF (``func`` and ``shift``)
     - +8.5 ps
     - +3.2 ps
   * - Port skew at SS, TT, FF
     - 41.4, 26.5, 19.6 ps
     - 51.5, 30.9, 19.6 ps
   * - Clock slew at TT
     - 29.0 ps
     - 44.3 ps
   * - Data slew, worst
     - 307.3 ps
     - 310.3 ps
   * - IR drop
     - 2.10%
     - 2.10% VDD, 1.89% VSS
   * - Cells (standard)
     - 47,060
     - 47,807 (5.9% SLVT)
   * - Flat timing, setup at SS and hold at FF
     - +21.70, +6.76 ps
     - +18.01, +3.16 ps

The first stepping keeps less margin than release 1.1's: the new netlist
placed and clocked differently, and the earliest port register
(``u_ha_arb.channel_valid``) now stands 51.5 ps before the mean at SS
against a limit of 55.6 ps. The final report reads +18.0 ps setup and
+3.2 ps hold at FF in ``func``, as sign-off does.

.. image:: images/023_top_final.png
   :width: 100%

The second stepping
===================

``eco/stepping_b.sh`` (``make top-b``) ran in 747 s on run 023's first
stepping, with the same method as in release 1.1:

.. code-block:: text

   stepping_b: 66 home-agent pins move 69.984 um south (1458 M4 tracks)
   held_check: listed nets: 66, 0 not routed or not connected
   held_check: listed nets' length by layer (um): M2 73.044, M3 4567.428, M4 391.230
   held_check: rule spacing: 0 places where a rerouted net is closer to a held wire than either net's rule asks
   held_check: antenna check: 0 nets in violation
   held_check: RESULT PASS
   SIGNOFF PASS snoop_filter_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: 11 passed, 0 failed

No moved net missed slew or timing, so no metal remedy ran, and no cell
changed. The port groups at the stepping's budgets (610 ps on the request
inputs, 560 ps on the probe outputs), from the script's timing before the
move (start) and after it (result):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, start
     - Setup at SS, result
     - Hold at FF, start
     - Hold at FF, result
     - Hold at FF in ``shift``, result
   * - Request inputs
     - 139.4 ps
     - 139.4 ps
     - 24.6 ps
     - 24.6 ps
     - 39.1 ps
   * - Request outputs
     - 377.2 ps
     - 377.2 ps
     - 52.9 ps
     - 52.9 ps
     - 38.4 ps
   * - Probe inputs
     - 192.8 ps
     - 192.8 ps
     - 27.0 ps
     - 27.0 ps
     - 41.5 ps
   * - Probe outputs
     - 287.3 ps
     - 287.3 ps
     - 49.7 ps
     - 49.7 ps
     - 46.3 ps
   * - ``ha_credit``
     - 331.5 ps
     - 306.0 ps
     - 46.7 ps
     - 61.3 ps
     - 75.8 ps
   * - ``ha_valid`` and ``ha_flit``
     - 515.5 ps
     - 459.9 ps
     - 52.6 ps
     - 72.4 ps
     - 83.8 ps

The 66 nets run 70.5 to 108.7 um after the move. The worst slew at a
moved port is 228.6 ps at SS (``ha_flit[30]``) against 320 ps. The final
report of the stepping reads +18.2 ps setup at SS and +3.2 ps hold at FF
in ``func``.

What was not run
================

``make views`` wrote all views of the slice and both steppings from this
run's databases (11, 15 and 15 files). ``make release`` then passed the
release bars in the same folder: the slice (29 checks), the first stepping
(30) and the second stepping (31), 58 minutes in all.
Whether the new top's build repeats byte for byte was not tried; the
slice, built on a new machine, gave sign-off figures equal to run 022's.
