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
and was reused, and the slice's sign-off ran again with the same verdict
(SIGNOFF PASS). The figures below come from that invocation, which is not one
clean pass: its ECO stage and later steps ran in a second invocation over
stages that the first one built.

The ECO's repair was the same as in the first invocation, and its detailed
routing from the kept global routes took 64 minutes at 11 threads, like the
route stage:

.. code-block:: text

   eco: repair added 23 cells, resized 1 and moved 0
   eco: removed the wires of 48602 nets
   [INFO DRT-0199]   Number of violations = 13745.
   [INFO DRT-0199]   Number of violations = 1708.
   [INFO DRT-0199]   Number of violations = 775.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

The final stage then timed every corner on its own extraction, in the flow's
own mode:

.. code-block:: text

   final: slow setup worst slack 2.3 ps, total negative slack 0.0 ps
   final: slow hold worst slack 13.1 ps, total negative slack 0.0 ps
   final: fast setup worst slack 286.5 ps, total negative slack 0.0 ps
   final: fast hold worst slack 3.1 ps, total negative slack 0.0 ps
   final: 48577 standard cells, 7820 um2, LVT 15856, RVT 29956, SLVT 2765 (5.7%)

.. list-table::
   :header-rows: 1

   * - Figure, on the flow's own extraction
     - Run 011 (final)
     - Run 014 (final)
   * - Setup, SS, flow's mode
     - +17.4 ps (scan-out bound not timed)
     - +2.3 ps (scan-out bound timed)
   * - Hold, FF
     - -3.7 ps
     - +3.1 ps
   * - Pins over the slew limit (the finish report, SS)
     - 9 at sign-off
     - 1 (327 ps at ``_53686_/Y``)
   * - Standard cells
     - 49,631
     - 48,577

The routing after the repair moved one pin over the slew limit, which the
repair's 10% margin had not covered.

Sign-off's ``grid`` check failed at once:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 123 s
           fail pins: 2910 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_3_0__f_u_status_sync.hold_clk/VDD, ...

The ECO marks the tree's buffers don't-touch to keep them out of the repair.
The mark is stored in the database, and ``global_connect``, in the ECO and in
the flow's final report, skips marked cells, so the 1,455 tree buffers were
left on no supply net. Both ECO scripts now clear the marks before they join
the supplies, and the ECO repairs slew to 80% of the limit (commit
``10f13eb``). Neither change has run yet.

The second stepping started from this final database. Timed with the
stepping's SDC, the start had +61.6 ps of setup on the request inputs at
610 ps, +364.5 ps on the probe outputs at 560 ps, +517.3 ps on the
home-agent outputs, and +3.9 ps of hold on the probe outputs at FF. Its
script moved the 66 home-agent pins 69.984 um south and began its detailed
routing, which was stopped after a few minutes, since it could not finish
with its sign-off before the session's end and the start already failed
``grid``. The top's sign-off ran to its end; its verdict is below.

Sign-off
========

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 123 s
   OPEN  electrical   9 of 13 items passed, 249 s
           fail slew/func/SS: 1 pins over; worst _53686_/Y 0.3271 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst _61117_/B2 0.335 ns (at most 0.32), _53114_/A 0.3339 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 252 s
           fail pending/output_setup/func/*: nothing fails under the pending row snoop_filter:slack:output_setup/func/*: remove the row
           fail pending/hold/*/FF: nothing fails under the pending row snoop_filter:slack:hold/*/FF: remove the row
   PASS  structure    7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  crossings    7 of 7 items passed, 242 s
   PASS  rtl          6 of 6 items passed, 386 s
   PASS  clocks       16 of 16 items passed, 530 s
   ERROR ir           0 of 1 items passed, 830 s
           error run: the current of clkbuf_3_0__f_u_status_sync.hold_clk, ... and 1452 more cannot be counted, since their supply pins are on no supply net
   PASS  drc          3 of 3 items passed, 2950 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row snoop_filter:levels: remove the row
   SIGNOFF FAIL snoop_filter (not signed off): 23 passed; failed: grid, ir, slack, levels; open: electrical

Every timing item passed: setup +2.3 ps at SS and hold +3.1 ps at FF in
both modes, so the scan-out and hold rows of the pending list no longer
applied, and ``levels`` passed on the slice's GDS that the slice's own
sign-off had judged. The four configuration items of run 011 (structure,
equiv, crossings and rtl) passed in a full run. What failed is the supply
connection of the tree's buffers (``grid``, and ``ir``, which cannot count
their current) and one pin at SS and eleven at FF over the slew limit after
the ECO's routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 014
   * - Setup, SS (sign-off)
     - -31.0 ps
     - +2.3 ps
   * - Hold, FF (sign-off)
     - -3.7 ps
     - +3.1 ps
   * - Pins over the slew limit, SS and FF
     - 9 and 6, worst 456.3 ps
     - 1 and 11, worst 335.0 ps
   * - Clock slew at register pins, TT
     - 57.2 ps
     - 33.6 ps
   * - Port registers from the mean arrival
     - 38.0 ps
     - 38.9 ps
   * - Cell area
     - 7,897 um2
     - 7,820 um2
   * - Power, workload at TT, slices counted with their own runs
     - 22.2 mW (slices by Liberty only)
     - 210.2 mW
   * - IR drop
     - 2.32%
     - not computed

``make signoff`` did not run ``make checks`` after the failed sign-off,
because the checks follow the sign-off as a make prerequisite. ``make
checks`` was therefore run by itself from the same commit on the same build
folder afterwards; its results are in the README's table where they
finished.

.. image:: images/014_top_final.png
   :width: 100%
