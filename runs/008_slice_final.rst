===============================================
Run 008: slice routed on the taller outline
===============================================

This run took the slice RTL of commit ``09555f0`` (unchanged since) from
synthesis to GDS and the hand-off views with 8 threads
(``make -f flow/sf_slice/Makefile final views``, 37 minutes, 22 of them in
detailed routing), and ran the full sign-off with 4 threads. Against run 006
it changes the outline, the SRAM clock tap and the clock tree's leaf limits,
and adds a slew margin to the repair.

Outline and utilization
=======================

The outline is 160.272 x 73.44 um (2.18:1), 16 rows taller than before and a
multiple of 2.16 um so that it stays on the row and M4 track grids. The
routed design lands on the target:

.. code-block:: text

   utilization: core 11270.2 um2, macros with 2.0 um halos 6600.1 um2, free 4670.1 um2
   utilization: standard cells 2443.7 um2, 52.3% of the free area

At global placement the same cells take 45.2%, and the floorplan check now
holds the placed design to 53% / 1.16 = 45.7% within 3 points.

Clock tree
==========

The SRAM clock tap is now chosen for the 278 registers that launch the SRAM
inputs or take the read data. The SRAMs arrive at 293 to 323 ps at the slow
corner against a register mean of 305 ps (placement estimate). The repair
inserted 792 hold buffers after the tree and 25 at global route.

A first pass of this run failed sign-off on clock slew, with 16 register
clock pins up to 95 ps at the typical corner against 60 ps. The leaves had
been clustered only by the buffer's load limit. With clusters of at most 16
sinks within 20 um, 9 pins remain, up to 85 ps. They sit on the last level
of two H-trees (the input register's gated tree and the ungated tree), whose
leaves still span 50 to 90 um, because the builder stops splitting a net at
15 sinks. A cluster size of 8 was tried and changed nothing there, while it
moved the fast-corner slew of 15 data pins over 320 ps, so it was dropped. A
twin buffer for every leaf wider than 25 um, on the same parent net, was tried
in the clock-tree hook as well. It split eight leaves by sink count, which
left the far half of the ungated leaf still 88 um wide and the input
register's leaf unsplit at 73 ps, and setup fell to +0.5 ps at the slow
corner, so it was dropped too.

The same pass showed 38 data pins up to 340 ps of slew at the slow corner,
just over the library's 320 ps. A slew margin of 20% in the repair removed
them. It also stopped on a netlist in which the SRAM fan-out buffers and
their nets had the same names, which Verilog does not allow. The mouth
buffers are now named ``sram_<pin>_mouth<channel>``.

Routing
=======

Global route had no overflow (33.6% of the derated tracks used), and the
judge let it route:

.. code-block:: text

   global_route_post: PASS, setup WNS 20.9 ps, hold WNS 5.0 ps

Detailed routing converged in five passes (6,528, 1,124, 714, 39 and 0
violations) with 177,549 vias. The final report reads the extracted
parasitics once for each corner:

.. code-block:: text

   final_report: slow setup WNS 25.8 ps, TNS 0.0 ps
   final_report: slow hold WNS 9.5 ps, TNS 0.0 ps
   final_report: fast setup WNS 189.8 ps, TNS 0.0 ps
   final_report: fast hold WNS 0.7 ps, TNS 0.0 ps
   final_report: 15547 standard cells, LVT 5322, RVT 8645, SLVT 1580 (10.2%)

The worst setup path runs from the ``cfg_inject`` port, with its 666.6 ps
input budget, through a fan-out of 30 to the ``inject_mask`` registers. The
worst hold path is the scan link from ``u_update.victim_owner[0]`` in the
east output register to ``u_accept.in_core[0]`` in the west input register,
with one hold buffer and 0.7 ps to spare at the fast corner.

Sign-off
========

``signoff run signoff/sf_slice.toml -j 4 --out build/so/slice_full`` took
15 minutes on the routed database and ended with SIGNOFF OPEN: 27 checks
passed, among them slack, electrical, parasitics, routing, drc, lvs, ir,
power, equiv, rtl, gatesim and structure (with the configuration's two
``[[allow]]`` entries for ``result_type[2]`` and ``cfg_way_mask[0]``), and
what failed is on the pending list:

.. code-block:: text

   setup_slack_ns=0.031827 hold_slack_ns=0.000684 clock_latency_ns=0.297
   clock_skew_ns=0.098 port_skew_ns=0.0556 clock_slew_ps=85.46
   power_mw=47.0 ir_drop_mv=1.15 (0.16%) drc_violations=0 router_violations=0

.. list-table::
   :header-rows: 1

   * - Failing check
     - Figure
     - Cause
   * - clocks, slew (func and shift, TT)
     - 85.46 ps at ``u_port.inject_mask[22]`` against 60 ps, 9 of 2,804 pins
     - last-level H-tree leaves spanning 50 to 90 um
   * - clocks, port skew (func, SS)
     - 55.59 ps against 55.55 ps at ``u_port.inject_mask[22]``
     - the same leaf, 56 ps after the mean
   * - record
     - no row for ``sf_slice`` in ``runs/signoff.csv``
     - no recorded run yet

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (global route)
     - Run 008 (routed)
   * - Outline
     - 160.272 x 68.85 um (2.33:1)
     - 160.272 x 73.44 um (2.18:1)
   * - Utilization of the area after macros and halos
     - 62.1%
     - 52.3%
   * - Standard cells (taps aside)
     - 15,590
     - 15,547
   * - Cell area
     - 2,449 um2
     - 2,444 um2
   * - SLVT share
     - 10.3%
     - 10.2%
   * - Hold buffers
     - 685
     - 817
   * - Worst setup slack, slow corner
     - -68.2 ps (global route)
     - +25.8 ps (extracted), +31.8 ps (sign-off)
   * - Worst hold slack, fast corner
     - +3.3 ps (global route)
     - +0.7 ps (extracted and sign-off)
   * - Global route overflow
     - 0
     - 0
   * - Router DRC markers
     - not run
     - 0

.. image:: images/008_slice_final.png
   :width: 600

Not run or not checked: IR drop and power rest on the SRAM's typical-only
view and the specification's 3 mW per macro. The views (LEF, Liberty at three
corners) were written but not read back by the top. The fast-corner hold of
0.7 ps leaves none of the 4 to 6 ps that flat timing at the top can take
away.
