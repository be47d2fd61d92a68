====
Runs
====

Each row is one flow run. Slack is at the slow corner (SS 0.63 V 100 C) with
5% derates, 10% on the SRAMs and the stated uncertainty, in the functional
mode. Up to global placement it is taken on placement parasitics with ideal
clocks, after that with the built tree on the parasitics of the stage
reached. Hold, overflow and DRC
are given where the run reached the stage that measures them. The records
beside this table give the cause and fix behind each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001 (001_slice_trial_placement)
     - ``sf_slice``
     - ``8d56bf2``
     - global placement
     - +72.7
     - 0
     - not measured
     - 2 tiles (trial global route on a copy)
     - not run
     - 2,067
   * - 002 (002_top_trial_placement)
     - ``snoop_filter``
     - ``8d56bf2``
     - global placement
     - -7.7 (functional endpoints; -1381 with unbuffered ``scan_en``)
     - -14 (functional endpoints)
     - -209 TNS, fast corner
     - 0.45% of tiles (placement estimate)
     - not run
     - 7,290
   * - 003 (003_supply_check)
     - ``sf_slice``
     - ``5d486ff``
     - global placement
     - +72.7
     - 0
     - not measured
     - not run
     - not run
     - 2,067
   * - 004 (004_slice_revised_placement)
     - ``sf_slice``
     - ``09555f0``
     - global placement
     - +28.3
     - 0
     - not measured
     - not run
     - not run
     - 2,108
   * - 005 (005_top_revised_placement)
     - ``snoop_filter``
     - ``1de6ee1``
     - global placement
     - -66.7
     - -462
     - not measured
     - not run
     - not run
     - not measured
   * - 006 (006_slice_route)
     - ``sf_slice``
     - ``09555f0``
     - global route (stopped by the judge)
     - -68.2
     - -94
     - +3.3 (fast corner)
     - 0
     - not run
     - 2,449
   * - 007 (007_top_route)
     - ``snoop_filter``
     - ``bba1512``
     - detailed routing (stopped: 1,839 markers after three passes)
     - +64.1 at global placement, +0.5 at global route
     - 0
     - +14.5 at global route (flow's own mode)
     - 0
     - not run
     - 7,950 (standard cells at global route)
   * - 008 (008_slice_final)
     - ``sf_slice``
     - ``09555f0``
     - GDS, views and sign-off (SIGNOFF OPEN on clocks and record)
     - +25.8 (+31.8 at sign-off)
     - 0
     - +0.7 (fast corner)
     - 0
     - 0
     - 2,444
   * - 009 (009_slice_slew)
     - ``sf_slice``
     - ``09555f0``
     - GDS, views and sign-off (SIGNOFF OPEN on electrical; the re-run after the fix was cut off with its machine)
     - +12.2 (+17.1 at sign-off)
     - 0
     - +6.7 (fast corner)
     - 0
     - 0
     - 2,503
   * - 010 (010_slice_signoff)
     - ``sf_slice``
     - ``09555f0``
     - GDS, views and sign-off (SIGNOFF PASS)
     - +12.2 (+17.1 at sign-off)
     - 0
     - +6.7 (fast corner)
     - 0
     - 0
     - 2,503
   * - 011 (011_top_signoff)
     - ``snoop_filter``
     - ``bba1512``
     - GDS and sign-off (SIGNOFF FAIL: slew, slack and four configuration items)
     - +17.4 register to register; -31.0 on the ``scan_out[1]`` budget at sign-off
     - -31.0
     - -3.7 (fast corner)
     - 0
     - 0
     - 7,897 (standard cells)
   * - 012 (012_top_eco_trials)
     - ``snoop_filter``
     - ``bba1512``
     - trials on run 011's databases: a global route with the flow's changes, and the ECO stage up to its detailed routing
     - +0.5 at global route with the changes; +12.2 after the ECO's repair in the flow's mode
     - 0
     - +5.5 after the ECO's repair (fast corner)
     - 0
     - stopped at 20% of the first pass (472 markers, 408,153 with extraction in the same session)
     - 7,897 plus 13 cells
   * - 013 (013_slice_clean_pass)
     - ``sf_slice``
     - ``09555f0``
     - GDS, views and sign-off in one clean ``make signoff`` (SIGNOFF PASS)
     - +17.1 at sign-off
     - 0
     - +6.7 (fast corner)
     - 0
     - 0
     - 2,488 (sign-off's count)
   * - 014 (014_top_clean_pass)
     - ``snoop_filter``
     - ``bba1512``
     - GDS and sign-off, the ECO stage and later in a second invocation of ``make signoff`` (SIGNOFF FAIL: grid, ir, slew)
     - +2.3 at sign-off (-13.5 on the routed top before the ECO)
     - 0
     - +3.1 (fast corner; -21.1 before the ECO)
     - 0
     - 0
     - 7,820 (standard cells)
   * - 015 (015_top_eco_fixes)
     - ``snoop_filter``
     - ``bba1512``
     - the ECO stage's fixes on run 014's routed top, then its sign-off without record (FAIL: levels and record, from the slice GDS's new header dates); a clean attempt beside it, whose top routing was killed for memory
     - +8.2 at sign-off (-13.5 on the routed top before the ECO)
     - 0
     - +4.3 (fast corner; -21.1 before the ECO)
     - 0
     - 0
     - 7,823 (standard cells)
   * - 016 (016_both_steppings_signoff)
     - ``snoop_filter``
     - ``bba1512``
     - sign-off of run 015's top with the slices' power counted (SIGNOFF FAIL: ir, 6.0% and 6.5%), its checks, and the second stepping's ECO and sign-off (SIGNOFF FAIL: ir; frozen table and goals met with 0 cells changed)
     - +8.2 at sign-off; second stepping +7.7
     - 0
     - +4.3 (fast corner); second stepping +3.0
     - 0
     - 0
     - 7,823 (standard cells)
   * - 017 (017_top_grid_trial)
     - ``snoop_filter``
     - ``bba1512``
     - the top with M7 every 5.4 um and M8 and M9 at 2.0 um every 6.3 um, through global route (started; detailed routing and later not recorded)
     - +0.5 at global route
     - 0
     - +2.6 at global route
     - 0
     -
     -
   * - 018 (018_denser_grid_signoff)
     - ``snoop_filter``
     - ``bba1512``
     - ``make signoff`` with the denser grid, from floorplan to the first stepping's sign-off (SIGNOFF FAIL: clocks, port skew 72.7 ps at SS; ir passes at 2.10% and 1.89%) and checks (flat hold -1.3 ps at FF); stopped in the second stepping's routing
     - +19.4 at sign-off
     - 0
     - +2.0 (fast corner)
     - 0
     - 0
     - 7,709 (standard cells)
   * - 019 (019_tree_fix)
     - ``snoop_filter``
     - ``bba1512``
     - ``make signoff`` with the early-gate tree step on run 018's placement, to GDS and the first stepping's sign-off: SIGNOFF PASS at both levels (port skew 41.4 ps at SS), ``make checks`` 10 of 10 (flat hold +3.86 ps at FF); the second stepping stopped on -0.9 ps of hold after its reroute, and with the repair step (``make signoff-second`` at ``06b045d``) gave SIGNOFF PASS (+21.5 ps, +4.7 ps, 9 cells resized) and ``make checks-b`` 11 of 11; all three configurations pass ``--release``
     - +20.9 at sign-off
     - 0
     - +2.4 (fast corner, sign-off)
     - 0
     - 0
     - 7,709 (standard cells)
   * - 020 (020_single_call)
     - ``snoop_filter``
     - ``bba1512``
     - ``make signoff`` at ``6a904f7`` (release 1.0) from an empty build folder, in two calls (the first stopped with its session in the ECO stage): every stage of both levels and both steppings built again; SIGNOFF PASS at the slice (figures equal to run 013), the first stepping (+21.7 ps, +2.2 ps) and the second (+24.1 ps, +4.6 ps, 6 cells resized); ``make checks`` 10 of 10 and ``make checks-b`` 11 of 11 (flat hold +2.57 and +0.88 ps at FF); ``make views`` wrote every view
     - +21.7 at sign-off
     - 0
     - +2.2 (fast corner, sign-off)
     - 0
     - 0
     - 7,709 (standard cells)
   * - 021 (021_metal_stepping)
     - ``snoop_filter``
     - ``bba1512``
     - Release 1.1's changes on a new machine, stage by stage from an empty build folder: the tree step repeats byte for byte from one placed database; the ECO stage reads the constraints after the extracted wires (106 hold endpoints repaired); SIGNOFF PASS at the slice (28), the first stepping (29: +21.7 ps, +8.5 ps) and the second stepping as a metal-only change (30: +21.8 ps, +8.5 ps, 66 nets routed again, no cell changed, clock figures the first stepping's); ``make checks`` 10 of 10 and ``make checks-b`` 11 of 11 (flat hold +6.76 ps at FF on both); not the single ``make signoff`` of a release
     - +21.7 at sign-off
     - 0
     - +8.5 (fast corner, sign-off)
     - 0
     - 0
     - 7,716 (standard cells)
   * - 022 (022_release_1_1)
     - ``snoop_filter``
     - ``bba1512``
     - Release 1.1: one ``make signoff`` at ``3e9ca2e`` from an empty build folder, 5 hours 8 minutes: SIGNOFF PASS at the slice (28), the first stepping (29: +21.7 ps, +8.5 ps) and the second stepping (30: 66 nets routed again, no cell changed, the first stepping's clock figures); ``make checks`` 10 of 10, ``make checks-b`` 11 of 11, ``make views`` every view, the release bars on each configuration (29, 30 and 31); every database equal to run 021's byte for byte
     - +21.7 at sign-off
     - 0
     - +8.5 (fast corner, sign-off)
     - 0
     - 0
     - 7,716 (standard cells)
   * - 023 (023_reset_crossings)
     - ``snoop_filter``
     - ``11f9f7c``
     - The reset-crossing RTL on a new machine from an empty build folder: the slice's sign-off figures equal run 022's; the top built again from synthesis; its first sign-off failed on one corner-spacing marker on M3 that the detailed router had passed; the new reroute stage routed the two nets again by the held-net method, and ``make signoff`` at ``252b11a`` gave SIGNOFF PASS at the slice (28), the first stepping (29: +18.0 ps, +3.2 ps, port skew 51.5 ps) and the second stepping (30: 66 nets routed again, no cell changed, +18.2 ps, +3.2 ps); ``make checks`` 10 of 10 and ``make checks-b`` 11 of 11 (flat hold +3.16 ps at FF on both); ``make views`` every view and ``make release`` 29, 30 and 31
     - +18.0 at sign-off
     - 0
     - +3.2 (fast corner, sign-off)
     - 0
     - 0
     - 7,725 (standard cells)
