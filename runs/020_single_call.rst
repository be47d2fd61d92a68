=============================================================
Run 020: one make signoff from an empty folder at the release
=============================================================

``make signoff`` at commit ``6a904f7`` (release 1.0) in a new worktree
whose build folder started empty. Threads as in run 019. The call started
at 23:22 and was stopped at 01:30 with the working session, while the top's
ECO stage was routing; it was called again at 01:33 in the same folder at
the same commit. The second call reused every stamped stage and ran the ECO
stage again from its start, since it had not finished, then the rest. Every
stage of both levels and both steppings was therefore built from the empty
folder at one commit and by ``make signoff`` alone, in two calls; none was
run by hand.

The slice
=========

The slice was built to GDS (detailed routing 7,330 violations after the
first pass, 0 after the seventh) and signed off by both calls:

.. code-block:: text

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure in signoff's report equals run 019's (setup +17.1 ps, hold
+6.7 ps, port skew 41.8 ps, clock slew 43.9 ps, IR drop 0.16%, 16,353
cells), apart from the simulator's time.

The first stepping
==================

The tree step delayed the same three early clock gates by the same amounts
as in run 019, in another order, and global route judged it as run 019 did:

.. code-block:: text

   post_cts: slow corner, 316 port registers, 129 beyond 35 ps of the mean, worst +104.3 ps at u_probe_arb0.credit_in$_DFF_P_/CLK
   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -33.8 ps early, one more buffer before its clock pin
   post_cts: clock gate u_probe_arb1.u_flit_gate.u_icg, 65 port registers -25.6 ps early, one more buffer before its clock pin
   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -21.6 ps early, one more buffer before its clock pin
   post_cts: slow corner, 316 port registers, 0 beyond 35 ps of the mean, worst +34.1 ps at u_ha_arb.credit_in$_DFF_P_/CLK
   post_cts: fast corner, 316 port registers, 0 beyond 35 ps of the mean, worst -33.9 ps at u_ingress1.port_flit[54]$_DFF_P_/CLK
   snoop_filter: global route judged: overflow 0, setup WNS 0.2 ps
   snoop_filter: route done in 3232 s

Detailed routing went from 13,647 violations to 0 in five iterations. The
ECO stage:

.. code-block:: text

   eco: before: slow setup 20.9 ps, hold 3.3 ps
   eco: before: fast setup 302.3 ps, hold 4.1 ps
   eco: before: 2 pins over their slew limit
   eco: repair added 17 cells, resized 2 and moved 0
   eco: removed the wires of 46997 nets
   eco: detailed routing left 0 markers
   snoop_filter: eco done in 3347 s
   final: slow setup worst slack 21.7 ps, total negative slack 0.0 ps
   final: slow hold worst slack 16.5 ps, total negative slack 0.0 ps
   final: fast setup worst slack 302.4 ps, total negative slack 0.0 ps
   final: fast hold worst slack 10.0 ps, total negative slack 0.0 ps
   final: 46970 standard cells, 7709 um2, LVT 15876, RVT 28254, SLVT 2840 (6.0%)

The ECO stage added 17 cells where run 019's added 14, on a routed top that
differs slightly from run 019's (the tree step does not repeat exactly, as
run 015 found). Its sign-off and ``make checks``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 453 s
   PASS  ir           2 of 2 items passed, 704 s
   PASS  routing      6 of 6 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1420 s
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: PASS slow setup WNS 21.73 ps, hold WNS 16.47 ps, limit 0; fast setup WNS 408.43 ps, hold WNS 2.57 ps, limit 0
   checks: 10 passed, 0 failed

Flat hold at FF is +2.57 ps (+3.86 ps in run 019). The figures against run
019's, from signoff's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
     - Limit
   * - Setup, SS (ps)
     - +20.9
     - +21.7 (``g_slice[3].u_collect.u_result_fifo.read_ptr[1]`` to ``u_ha_arb.flit[14]``)
     - 0
   * - Hold, FF (ps)
     - +2.4
     - +2.2 (``req0_flit[57]`` to ``u_ingress0.port_flit[57]``)
     - 0
   * - Port skew, clk, SS / TT / FF (ps)
     - 41.4 / 26.4 / 19.6
     - 41.4 / 26.5 / 19.6 (0 of 316 over)
     - 55.6
   * - Clock slew, TT (ps)
     - 29.3
     - 29.0
     - 60
   * - Data slew, SS (ps)
     - 307.3
     - 307.2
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
     - 46,967, 7,708.8
     - 46,970, 7,709.0
     -

The second stepping
===================

The stepping's script started on this first stepping's final database. In
the flow's own mode, with the stepping's budgets:

.. code-block:: text

   stepping_b: start: slow worst setup 21.7 ps, hold 16.5 ps, 0 pins over their slew limit
   stepping_b: start: fast worst setup 314.5 ps, hold 2.2 ps, 0 pins over their slew limit
   stepping_b: moved 66 home-agent pins 69.984 um south (1458 M4 tracks)
   stepping_b: detailed routing left 0 markers
   stepping_b: repair: before: fast setup 313.5 ps, hold 3.4 ps
   stepping_b: repair: place6898/Y over its slew limit, driver place6898 now BUFx2_ASAP7_75t_SL
   stepping_b: repair: fast: 5 endpoints under 5 ps of hold
   stepping_b: repair: u_ingress0.port_flit[57]$_DFF_P_/D hold 5.4 ps after swaps
   stepping_b: repair: after: fast setup 313.5 ps, hold 5.4 ps
   stepping_b: repair: 6 cells swapped
   stepping_b: final: slow worst setup 24.1 ps, hold 16.2 ps, 0 pins over their slew limit
   stepping_b: final: fast worst setup 313.5 ps, hold 5.4 ps, 0 pins over their slew limit
   stepping_b: done in 4343 s

Detailed routing went from 15,534 violations to 0 in five iterations (54
minutes with 11 threads, peak 30.1 GB). The repair step swapped the slew
pin's driver to SLVT, as in run 019, and five request-input buffers from LVT
to RVT; this time no endpoint stayed under its 5 ps margin, and
``core_reset_east_n``, run 019's miss, did not come near it. Each port group
in the flow's own mode (slow setup and fast hold):

.. list-table::
   :header-rows: 1

   * - Group
     - Start (the first stepping's routing)
     - Final
   * - Request inputs at 610 ps
     - +167.3, +2.2 ps
     - +168.1, +5.4 ps
   * - Probe outputs at 560 ps
     - +329.3, +43.5 ps
     - +328.3, +42.9 ps
   * - Home-agent outputs at 400 ps
     - +461.2, +36.2 ps
     - +402.8, +64.5 ps
   * - Home-agent credit input at 400 ps
     - +330.4, +30.1 ps
     - +269.9, +63.9 ps
   * - Whole top
     - +21.7, +2.2 ps
     - +24.1, +5.4 ps

Its sign-off and ``make checks-b``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 438 s
   SIGNOFF PASS snoop_filter_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   pin-offset: PASS 66 home-agent pins 69.984 um south, 405 other pins unchanged
   latency: PASS req_to_probe_cycles 10 (limit 10), slice_req_to_probe_cycles 6 (limit 6)
   scan: PASS slice 4 chains shift as traced, longest 701 flops; top 9 chains shift as traced, longest 2612 flops
   flat: PASS slow setup WNS 24.05 ps, hold WNS 16.22 ps, limit 0; fast setup WNS 312.49 ps, hold WNS 0.88 ps, limit 0
   checks: 11 passed, 0 failed

Setup +24.1 ps at SS and hold +4.6 ps at FF (``req0_flit[57]``), port skew
41.2 ps at SS, clock slew 29.0 ps, worst data slew 303.8 ps at SS, IR drop
2.10% and 1.89%. The frozen table holds, and the goals read 0 cells added,
0 removed and 6 moved or resized (run 019: 9), against 300, 0 and 1,000;
6,299 nets were routed again (run 019: 12,740). Flat hold at FF is +0.88 ps
(run 019: +1.39 ps), again on slice 0's result
(``u_slice0/u_update.victim_sharers[0]``) into
``g_slice[0].u_collect.u_result_fifo``, which the repair step, timing the
top with the slices' views, does not see.

``make views`` then wrote every view of the slice and both steppings from
these databases, reusing every stage. The layout pictures are
``images/020_top_final.png`` and ``images/020_top_b_final.png``.

Release bars
============

``signoff run NAME.toml --release`` on each configuration in the same
folder at the same commit, after ``make signoff``, with nothing open:

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS snoop_filter_b: 31 passed; not applicable: antenna, rebuilt, faults

The slice's ran beside the second stepping's routing, the others one at a
time after ``make signoff`` had ended.

What the pass was and was not
=============================

- It is the first pass in which every stage of both levels and both
  steppings was built from an empty folder at one commit, by ``make
  signoff`` and nothing else. It took two calls, since the first was stopped
  with its working session during the ECO stage: about 2 hours 8 minutes in the
  first call and 3 hours 13 minutes in the second, and the second ran the
  ECO stage again from its start, so the first call's 25 minutes of it were
  lost. Both calls ran at ``6a904f7``.
- The peak of memory in the second call was 34.1 GB, in the second
  stepping's detailed routing beside the slice's release run.
- The top's figures differ from run 019's by a few picoseconds and cells,
  as the tree step's known lack of exact repeatability leads one to expect.
  The slice's figures repeat exactly.
