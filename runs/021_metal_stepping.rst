==================================================================
Run 021: a repeatable tree step, and the second stepping in metal
==================================================================

This run builds release 1.1's changes on a new machine, in a build folder
that started empty: ``make slice-final`` and ``make signoff-slice`` at
``ae30ef8`` (the slice's scripts have not changed since), then ``make
top-final`` from commit ``72d4649``, whose stages read the flow scripts as
they stood when each stage started (the final report's at ``b792a58``).
The sign-offs, the second stepping and the checks ran after it by hand, one
target at a time, at the commits named below. It is a development run, not
the one ``make signoff`` from an empty folder that release 1.1 needs.

The slice
=========

The slice repeated run 020 to the figure:

.. code-block:: text

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +17.1 ps at SS, hold +6.7 ps at FF, port skew 41.8 ps, clock slew
43.9 ps, IR drop 0.16%, 16,353 cells.

The tree step repeats
=====================

``post_cts.tcl`` sorted the port registers with ``lsort -unique`` on their
pin handles, whose text follows memory addresses, so each run visited the
registers and the clock gates above them in its own order (run 020 and its
rebuild took the early-gate rounds in different orders). Both lists are now
sorted by name (``c36e306``). To test the step, the placed top was copied
after the place stage, and the tree step (``do-cts``, 8 threads) ran in
both folders side by side. ``flow/scripts/compare_cells.py`` compared the
two results cell by cell (master, place, orientation and every pin's net):

.. code-block:: text

   compare: 52129 cells in .../base/4_1_cts_balanced.odb
   compare: 0 added, 0 removed, 0 with another master, 0 placed elsewhere, 0 connected otherwise
   compare: the databases hold the same cells
   compare: 56315 cells in .../base/4_cts.odb
   compare: 0 added, 0 removed, 0 with another master, 0 placed elsewhere, 0 connected otherwise
   compare: the databases hold the same cells

Both databases, the balanced tree and the repaired one, are also equal byte
for byte, and the two logs' 62 ``post_cts`` lines are the same. Run 015's
difference of 5 of 4,261 hold buffers after the tree did not appear. The
comparison was seen to fail on a bad input: the slice's ``3_place.odb``
against its ``4_cts.odb`` reads 2,887 added, 5,034 placed elsewhere and
3,304 connected otherwise, and exits 1. Only one pair of runs was compared,
at 8 threads.

The first stepping's hold margin
================================

The ECO stage loaded ``5_route.sdc``, whose port budgets count from the
register that lay nearest the mean clock arrival when the constraints were
first read, before routing. Sign-off reads the constraints on the extracted
tree and picks its register there, so the ECO repaired hold to 10 ps on one
reading and sign-off found +1.3 to +2.2 ps on another. The ECO stage now
reads the database and the extraction first and the constraints after them
(``72d4649``). It repairs in the flow's own mode, which holds the second
stepping's budgets and leaves the test controls free, so its hold checks
cover both sign-off modes. Before it repairs, it times the routed top in
``func`` and ``shift``, one session a mode and corner, as sign-off does
(``flow/snoop_filter/mode_timing.sh``), and so does the final report.

One session with both sign-off modes was tried on the flow's gcd first. It
timed and repaired both modes, but only after clearing a record that the
sign-off command's SDC helper keeps for the whole session, and ``set_mode``
switched nothing without a message. The ECO stage therefore keeps one
session in the flow's own mode.

The tree step was the same as run 020's: the same three early-gate delays
and the same port-register spread (0 of 316 beyond 35 ps at either corner),
and global route judged it as before (overflow 0, setup +0.2 ps). Detailed
routing went from 13,608 violations to 0 in 72 minutes. The ECO stage:

.. code-block:: text

   total func slow setup 23.05 0.00 hold 3.31 0.00 slew 2
   total func fast setup 408.85 0.00 hold 2.62 0.00 slew 0
   total shift slow setup 4534.87 0.00 hold 39.27 0.00 slew 2
   total shift fast setup 4700.25 0.00 hold 4.70 0.00 slew 0
   eco: before: slow setup 23.1 ps, hold 3.3 ps
   eco: before: fast setup 314.7 ps, hold 1.3 ps
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 103 hold buffers.
   eco: repair added 107 cells, resized 2 and moved 0
   eco: removed the wires of 46907 nets
   eco: detailed routing left 0 markers
   snoop_filter: eco done in 4516 s

The first four lines are the sign-off modes before the repair. They show
the request inputs at +2.6 ps of hold at FF (``req0_flit[57]`` into
``u_ingress0.port_flit[57]``), the path on which sign-off read +1.3 to
+2.2 ps after release 1.0's ECO stage. Read after the wires,
the flow's mode showed 106 endpoints under the 10 ps margin where run 020's
reading showed 13. The final report and sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Final report (run 021)
     - Sign-off (run 021)
   * - Setup, ``func`` at SS
     - +21.7 ps
     - +21.7 ps
     - +21.7 ps
   * - Hold, ``func`` at FF
     - +2.2 ps
     - +8.5 ps
     - +8.5 ps
   * - Hold, ``shift`` at FF
     - +2.2 ps
     - +14.6 ps
     - +8.5 ps
   * - Port skew at SS, TT and FF
     - 41.4, 26.5, 19.6 ps
     -
     - 41.4, 26.5, 19.6 ps
   * - Clock slew at TT
     - 29.0 ps
     -
     - 29.0 ps
   * - Cells
     - 46,970
     - 47,060
     - 47,060

In ``func`` the final report and sign-off agree to 0.1 ps at every corner.
In ``shift`` the final report reads 6.1 ps more hold at FF. ``scan_en`` is
held at 1 there, and OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, so the flow's session leaves the gated
registers out of the mean clock arrival and counts the input budgets from
another register. Sign-off times those registers and reads the same mean in
both modes. Sign-off's figure binds, and both modes keep at least +8.5 ps.

``make checks`` passed 10 of 10 on the first stepping, with flat timing at
+21.70 ps setup at SS and +6.76 ps hold at FF (+2.57 ps in run 020).

.. code-block:: text

   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: images/021_top_final.png
   :width: 100%

The second stepping in metal
============================

``eco/stepping_b.sh`` (``make top-b``, 4 threads) starts from the first
stepping's final database above (the frozen start). It times the start on
its final extraction with the stepping's SDC, moves the 66 home-agent pins
69.984 um south and runs ``eco/held_route.sh``. That writes the moved
database as DEF, and a scratch session read from the DEF makes every other
net special, with its wire as special wiring, and routes only the 66 nets.
Their wires are then copied into the first stepping's database, and
``eco/held_check.tcl`` compares the result with the start. The final report
extracts and times the result, and no net missed, so no metal remedy ran.
It took 18 minutes:

.. code-block:: text

   stepping_b: 66 home-agent pins move 69.984 um south (1458 M4 tracks)
   held_route: held 47105 nets as special wiring, 1053034 boxes
   held_route: detailed routing left 0 markers
   held_route: route took 218.7 s
   held_check: cells: 320187 in the start, 320187 in the result, 263453 and 263453 fill, 0 changed
   held_check: netlist: 47173 nets, 0 differ
   held_check: pins: 471, 66 moved, 0 not where expected
   held_check: held nets: 47107 compared (47059 with wires), 0 differ
   held_check: router's view: 47059 held wires in the cut DEF equal to the start, 0 not
   held_check: listed nets: 66, 0 not routed or not connected
   held_check: listed nets' length by layer (um): M2 94.212, M3 4568.400, M4 276.534
   held_check: rule spacing: 0 places where a rerouted net is closer to a held wire than either net's rule asks
   held_check: listed nets: 66 of 66 equal to the router's wires
   held_check: RESULT PASS
   stepping_b: done in 1095 s

The first call stopped in the final report, because the flow's
``do-6_final.sdc`` copies ``5_route.sdc``, which the new script had not
written. The second stopped after the final report, because the list of
missing nets held one empty line and the first remedy ran on no net. Both
are fixed in the script, and the third call ran through. In each call the
66 wires had the same length on every layer.

The port groups at the stepping's budgets (610 ps on the request inputs,
560 ps on the probe outputs), from the script's own timing in the sign-off
modes, before the move and after it:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, start
     - Setup at SS, result
     - Hold at FF, start
     - Hold at FF, result
   * - Request inputs
     - 159.1 ps
     - 159.1 ps
     - 8.5 ps
     - 8.5 ps
   * - Request outputs
     - 421.8 ps
     - 421.8 ps
     - 52.7 ps
     - 52.7 ps
   * - Probe inputs
     - 255.4 ps
     - 255.4 ps
     - 35.4 ps
     - 35.4 ps
   * - Probe outputs
     - 329.1 ps
     - 329.1 ps
     - 43.3 ps
     - 43.3 ps
   * - ``ha_credit``
     - 330.2 ps
     - 282.9 ps
     - 30.6 ps
     - 59.7 ps
   * - ``ha_valid`` and ``ha_flit``
     - 457.1 ps
     - 404.7 ps
     - 35.9 ps
     - 56.8 ps

The 66 nets ran 2.5 to 29.5 um before the move and run 68.3 to 98.1 um
after it, mostly on M3. None became shorter, so every hold check gained
(by 18.4 ps at least, on ``ha_flit[46]``). The worst slew at a moved port
is 249.5 ps at SS (``ha_flit[12]``; 93.1 ps before), against the limit of
320 ps, and the worst setup slack 282.9 ps (``ha_credit``). The per-net
table (length, slew, setup and hold at SS and FF for each port) is in the
stepping's ``reports/.../stepping_b/final_timing/final.txt`` and
``timing/start.txt``. The other groups moved by 0.01 ps at most.

The method was tried first on the flow's gcd (``make held-test``: 8 pins
moved, 0 of 435 held nets changed, the kit's KLayout rules 41 markers on
the start and the same 41 on the result) and then on the routed top before
its ECO stage (0 of 47,000 held nets changed, 66 nets in 2 minutes). Its
check was seen to fail on two spoiled gcd results, one with a held clock
net moved by one database unit and one with a via taken out of a rerouted
net. ``mode_timing.sh`` was seen to fail on a bad input: given the slice's
database, it found no ports of the top's groups and wrote no totals.

Sign-off of the second stepping
-------------------------------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 190 s
   SIGNOFF PASS snoop_filter_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table now keeps the ports, netlist, logic, clock tree,
placement, base layers, pin order and outline, each with 0 changes, and the
goals read 0 cells added, 0 removed, 0 moved or resized and 66 nets routed
again (at most 100). No net beyond the 66 was touched. Both steppings side
by side, from sign-off:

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
   * - IR drop, VDD
     - 2.10%
     - 2.10%
   * - Cells
     - 47,060
     - 47,060

The clock tree's cells and wires are the first stepping's (frozen netlist
and base layers, and the script's wire comparison). The port-skew figures
differ by 0.001 ps, in the last digit that sign-off prints, since the
extraction gives the clock nets another coupling where the home-agent
wires left and arrived. The setup figure rose by 0.07 ps for the same
reason. Release 1.0's second stepping read +24.1 ps setup and +4.6 ps hold
at FF, with 6 cells resized and 6,299 nets routed again.

``make checks-b`` passed 11 of 11: the pin check (66 home-agent pins
69.984 um south, 405 other pins unchanged) and flat timing at +21.77 ps
setup at SS and +6.76 ps hold at FF (+0.88 ps in run 020), equal to the
first stepping's flat hold.

.. image:: images/021_top_b_final.png
   :width: 100%

The east edge of the first stepping (left) and the second (right), from
x = 285 to 365 um and y = 70 to 200 um. The home-agent group moves from
the upper right to the lower right, and its nets run down the edge on M3:

.. image:: images/021_east_edge_a_b.png
   :width: 100%

Not run
=======

``make views``, ``signoff run --release`` and the single ``make signoff``
from an empty build folder at one commit, which release 1.1 needs. The
stages of this run were called one by one: the slice at ``ae30ef8``, the
top flow from ``72d4649``, the first stepping's sign-off and checks at
``9be690c``, and the second stepping and its sign-off and checks at the
script's final fix (``035fa03``).

Runtime: slice flow 30 minutes, slice sign-off 20, top flow 3 hours 5
minutes (detailed routing 72 minutes and the ECO stage 75), the first
stepping's sign-off 35 minutes, the second stepping 18 minutes and its
sign-off 32.
