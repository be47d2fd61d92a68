=========================================================
Run 014: the top in the clean make signoff, and its ECO
=========================================================

This run is the top's part of the ``make signoff`` of run 013, started at
commit ``8f67167`` from an empty build folder, with 8 threads in the flow and
11 in detailed routing beside the slice's sign-off. It is the first run
with the flow changes of run 012: the scan-out bound in the flow's own mode,
layer assignment by resistance, and the ECO stage on the routed database.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 14 min
     -
   * - Clock tree
     - 8 min
     -
   * - Global route
     - 9 min
     - no overflow, setup +1.1 ps and hold +15.1 ps on its own parasitics,
       no pin over the slew limit (6 in run 011)
   * - Detailed route
     - 60 min, peak 24 GB
     - 13,701, 1,798, 864, 15 and 0 markers after its five passes

The stage's own slew repair still found 57 nets over the limit and added 104
buffers, and with layers assigned by resistance none was left over at the
end of the stage.

ECO stage
=========

On its own extraction the routed top had these misses, in the flow's own
mode (the union of ``func`` and the shift paths' hold checks):

.. code-block:: text

   eco: before: slow setup -13.5 ps, hold 10.1 ps
   eco: before: fast setup 286.5 ps, hold -21.1 ps
   eco: before: 0 pins over their slew limit

   u_probe_arb1.flit[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1530.3 1543.8  -13.5 (VIOLATED)
   core_reset_east_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  449.6  428.5  -21.1 (VIOLATED)

No pin was over its slew limit and no scan output missed its bound, so two
of run 011's three classes were closed by the flow itself. The repair added
23 cells (one slew buffer, 7 setup buffers and 15 hold buffers) and swapped
one cell's threshold voltage, and closed setup at +6.4 ps and hold at +5.2 ps
on its estimate. The global route of the hold repair again read the data
wires heavier than the extraction, as in run 012: ``core_reset_east_n`` had
passed the flow's 15 ps hold margin at global route and missed by 21.1 ps
once extracted.

The stage's detailed routing over the kept wires then stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1962.
   [INFO DRT-0199]   Number of violations = 1923.
   [ERROR DRT-1231] Pin g_pair\[0\].u_victim_copy.stage_valid\[0\]$_SDFF_PN0_/SE does not have access point
   Error: eco.tcl, 198 DRT-1231

The pin belongs to a net that the repair had not touched, and the markers
had hardly fallen in the second pass. ``make signoff`` therefore ended with
the top unfinished, and neither the top's sign-off nor the second stepping
ran. Both ECO scripts now remove every wire after the incremental global
route and route in detail from the kept global routes, as the route stage
does (commit ``b35e169``), and ``make signoff`` runs each stepping's checks
right after its own sign-off (commit ``c613a12``).

Second invocation
=================

``make signoff`` was started again at commit ``c613a12`` on the same build
folder at 01:23. Every stage up to detailed routing matched its content key
and was reused, so the ECO stage and everything after it ran again. The
first stepping's figures below come from that invocation, which is not one
clean pass: its ECO stage and later steps ran in a second invocation over
stages that the first one built.
