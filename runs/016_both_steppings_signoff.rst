===================================================================
Run 016: sign-off of the first stepping, and the second stepping
===================================================================

This run continues in the build folder of runs 014 and 015 (stages up to
detailed routing from the clean pass at commit ``8f67167``, the ECO stage and
final report of run 015). Since ``make`` would have rerun the top's ECO stage
for a slice GDS whose bytes had changed only in their dates (run 015), the
steps of ``make signoff`` after the top's flow were run one at a time by
their recipes, at commit ``f0b34df``:

- ``make signoff-slice``: the slice's sign-off on its current GDS (SIGNOFF
  PASS, 28 checks, every figure equal to run 013);
- the first stepping's sign-off, ``signoff run signoff/snoop_filter.toml -j 12
  --record``;
- ``make checks`` on the first stepping;
- the second stepping, ``bash eco/stepping_b.sh`` with 11 threads (the recipe
  of ``make top-b``), then its sign-off with ``--record`` and ``make checks-b``;
- ``bash flow/scripts/handoff_views.sh`` (the recipe of ``make views``).

The slice also passed ``signoff run signoff/sf_slice.toml --release``
(SIGNOFF PASS, 29 checks, its figures compared with the record).

First stepping: sign-off
========================

.. code-block:: text

   PASS  grid         7 of 7 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 512 s
   FAIL  ir           0 of 2 items passed, 882 s
           fail drop/VDD: 6.0014 % (at most 2.5), 42 mV at u_slice2 (182.589, 205.776)
           fail drop/VSS: 6.5301 % (at most 2.5), 45.7 mV at u_slice0 (182.397, 38.873)
   PASS  drc          3 of 3 items passed, 2069 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``ir`` passed: setup +8.2 ps at SS and hold +4.3 ps at FF in
both modes, no pin over the slew limit, every supply pin on its net, drc and
lvs clean, levels on the slice's judged GDS, power 210.18 mW with each slice
at its own run's 47.02 mW.

The worst paths of the final stage (flow's own mode, extracted):

.. code-block:: text

   u_probe_arb1.flit[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1531.68 1523.44    8.23 (MET)
   u_probe_arb1.flit[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1534.34 1525.92    8.42 (MET)
   g_slice[3].u_collect.second_pending$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  439.94  444.27    4.33 (MET)
   u_probe_arb1.credits[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  418.14  422.85    4.71 (MET)

``make checks`` on the same top: all ten pass.

.. code-block:: text

   utilization: PASS 53.3% of the free area at stage 6_final, limit 50 to 56%
   channels: PASS widest channel 10.032 um at stage 6_final, limit 12.0 um
   aspect: PASS top 1.03:1 at stage 6_final, limit 1.0:1 to 1.1:1
   slvt: PASS top 5.7% SLVT (2765 of 48585) at stage 6_final, limit 25%
   latency: PASS req_to_probe_cycles 10 (limit 10), slice_req_to_probe_cycles 6 (limit 6)
   fourstate: PASS 0 unknown samples of 9 control outputs in 9111 samples, limit 0
   shift: PASS 9 chains shift as traced, longest 2612 flops
   flat: PASS slow setup WNS 8.23 ps, hold WNS 12.91 ps, limit 0; fast setup WNS 402.41 ps, hold WNS 4.33 ps, limit 0

The static drop
===============

Runs 011 and 015 met the drop limit only because the slices' power was not
counted (22 mW for the whole top). With each slice at 47 mW, as ``levels``
now gives it, the top's grid drops 6.0% on VDD and 6.5% on VSS against the
top's share of 2.5%. The worst node is each slice's supply terminal.

The drop was taken apart with OpenROAD's own ``analyze_power_grid``
(``flow/scripts/ir_grid_trial.tcl``, an analysis that judges nothing) on a
copy of the final database, with the kit's sheet resistances, the power of
sign-off's workload, each slice at 47.02 mW and each queue SRAM at 6.47 mW,
and VDD fed at the same 245 points under the pads. That run gave the same
6.00% as sign-off. Setting the resistance of the layers above a level to
nearly zero shows where the drop lies:

.. list-table::
   :header-rows: 1

   * - Layers taken as ideal
     - VDD drop
     - Share of the drop
   * - none (the grid as built)
     - 6.00%
     -
   * - M8, M9 and the vias to them
     - 2.69%
     - 3.31 points in M8 and M9
   * - M7 and above, with V6
     - 1.82%
     - 0.87 points in M7
   * - M6 and above, with V5
     - 1.36%
     - 0.46 points in M6; the rest lies in the slices' M5 pins and the
       standard-cell rails

The same copy with its grid rebuilt by ``pdngen`` (M1 to M6 as built):

.. list-table::
   :header-rows: 1

   * - M7 (width / pitch, um)
     - M8 and M9 (width / pitch, um)
     - Pads (pitch, um)
     - VDD drop
   * - 0.544 / 10.8
     - 1.6 / 12.6
     - 50
     - 3.90%
   * - 0.544 / 10.8
     - 1.6 / 25.2
     - 25
     - 3.12%
   * - 0.544 / 10.8
     - 2.0 / 8.4
     - 50
     - 2.94%
   * - 0.544 / 10.8
     - 2.0 / 6.3
     - 50
     - 2.59%
   * - 0.544 / 10.8
     - 2.0 / 8.4
     - 35
     - 2.58%
   * - 0.544 / 5.4
     - 2.0 / 8.4
     - 50
     - 2.52%
   * - 0.544 / 5.4
     - 2.0 / 6.3
     - 50
     - 2.21%

Pads 25 um apart would overlap the other rail's 16 um pads, so that row is
only a comparison. 2.0 um is the widest strap that pdngen allows on M8. Only
the last row is under 2.5% on VDD. The same analysis on VSS, fed at its 210
points, gave 6.53% as built (sign-off: 6.5301%) and 2.09% with that grid. The fix
is the top's grid: M8 and M9 at four times their strap density and M7 at
twice, which takes a new floorplan stage and so a new top run. It is the next
work, and the miss stands in the pending list until then.

Second stepping: the ECO
========================

``eco/stepping_b.sh`` ran on the first stepping's final database with 11
threads and took 89 minutes. It first timed that database with the
stepping's SDC (610 ps on the request inputs, 560 ps on the probe outputs),
in the flow's own mode:

.. code-block:: text

   stepping_b: start: request_inputs       slow setup    61.5 ps
   stepping_b: start: probe_outputs        slow setup   364.2 ps
   stepping_b: start: probe_outputs        fast hold      3.9 ps
   stepping_b: start: home_agent_outputs   slow setup   517.5 ps
   stepping_b: start: home_agent_input     slow setup   286.7 ps
   stepping_b: start: slow worst setup 8.2 ps, hold 12.9 ps, 0 pins over their slew limit
   stepping_b: start: fast worst setup 253.9 ps, hold 3.9 ps, 0 pins over their slew limit
   stepping_b: moved 66 home-agent pins 69.984 um south (1458 M4 tracks)
   stepping_b: removed the wires of 66 nets
   [INFO DRT-0199]   Number of violations = 14713.
   [INFO DRT-0199]   Number of violations = 1736.
   [INFO DRT-0199]   Number of violations = 772.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   stepping_b: detailed routing left 0 markers

Every group had slack at the new budgets before the move, so the script made
no edit beyond the pins. Detailed routing took 74 minutes and peaked at
25.6 GB. The result, timed in the same way:

.. list-table::
   :header-rows: 1

   * - Group (SS setup, FF hold)
     - Before the move
     - After
   * - Request inputs at 610 ps
     - +61.5, +43.8 ps
     - +62.0, +43.7 ps
   * - Probe outputs at 560 ps
     - +364.2, +3.9 ps
     - +364.2, +3.7 ps
   * - Home-agent outputs at 400 ps
     - +517.5, +10.6 ps
     - +459.3, +35.5 ps
   * - Home-agent credit input at 400 ps
     - +286.7, +67.0 ps
     - +227.3, +100.6 ps
   * - Whole top
     - +8.2, +3.9 ps
     - +7.7, +3.7 ps

The home-agent outputs lost 58 ps of setup to the 70 um of extra wire and
kept 459 ps. The layout pictures are ``images/016_top_b_final.png`` and
``images/016_east_edge_a_b.png`` (the east edge of the first stepping, left,
and of the second, right: the home-agent group sits about 70 um further
south).

``make checks-b``: ten of eleven passed at first. The pin check printed its
verdict, ``pin-offset: PASS 66 home-agent pins 69.984 um south, 405 other
pins unchanged``, but the check runner's pattern for a verdict line took
only letters before the colon, so it failed the hyphenated name for want of
a verdict. The runner now takes hyphens (commit ``094e330``), and ``make
checks-b`` run again on the same databases passed all eleven checks. Flat
timing: +7.67 ps setup at SS, +4.07 ps hold at FF.

Second stepping: sign-off
=========================

``signoff run signoff/snoop_filter_b.toml -j 12 --record``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 295 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 188 s
   PASS  slack        36 of 36 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 411 s
   FAIL  ir           0 of 2 items passed, 966 s
           fail drop/VDD: 6.0014 % (at most 2.5), 42 mV at u_slice2 (182.589, 205.776)
           fail drop/VSS: 6.5301 % (at most 2.5), 45.7 mV at u_slice0 (182.397, 38.873)
   PASS  drc          3 of 3 items passed, 2263 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL snoop_filter_b (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record

The frozen table holds (ports, netlist, logic, clock tree, placement, base
layers, pin order and outline unchanged from the first stepping's final
database), and the goals read 0 cells added, 0 removed and 0 moved or
resized, against 300, 0 and 1,000. Setup +7.7 ps at SS and hold +3.0 ps at
FF with the stepping's budgets; port registers within 39.6 ps of the mean
clock arrival; no pin over the slew limit. The drop is the first stepping's,
since the grid is unchanged.

Views
=====

``flow/scripts/handoff_views.sh`` wrote every view of the slice and both
steppings in 8 minutes. The second stepping's LEF has ``ha_valid`` at
y = 100.752 um against 170.736 um in the first (69.984 um south), and
``ha_credit`` at 113.232 um against 183.216 um.

Not run
=======

- ``signoff run --release`` on the two top configurations: both fail ir, and
  a release run fails on any open item.
- One clean ``make signoff`` from an empty build folder (run 015).
