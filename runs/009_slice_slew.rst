==========================================================
Run 009: slice clock leaves split, slew repaired at finish
==========================================================

This run took the slice RTL of commit ``09555f0`` (unchanged since) from an
empty build folder to GDS and the hand-off views with 8 threads
(``make -f flow/sf_slice/Makefile final views``), and ran the full sign-off
with 4 threads, three times. The build folder of this run was lost with its
machine before the third sign-off had finished, so its figures below come from
the logs read during the run; run 010 rebuilt the same slice from an empty
folder and carries the sign-off report. Against run 008 it splits the wide clock leaves,
raises the hold margin to 10 ps and, in the finish stage, swaps the drivers of
slow nets to their SLVT flavour.

Clock leaves
============

Run 008 failed sign-off on clock slew, with 9 register clock pins up to 85 ps
at the typical corner against 60 ps, and on port skew, with one of them 55.6 ps
from the mean against 55.55 ps. All sat on the last level of the H-trees.
The clock tree hook now looks at every leaf net whose driver and sinks span
more than 45 um and halves its sinks by k-means until no group spans more than
35 um. The group nearest the driver stays on it and every other group gets a
twin of the leaf buffer at its centre, fed from the same input net, so no
level is added. A first version split each leaf once into a fixed number of
groups and left one group 50 um wide. Its log showed why: that leaf's buffer
stood 40 um from its 14 sinks, which lay within 29 um of each other. The hook
now also moves such a buffer to its sinks, so that the long wire is on its
input net, which drives only buffers.

.. code-block:: text

   leaf_split: clknet_3_1__leaf_clk_regs 97.0 um, 7 sinks, in 3 groups of 1.4, 0.5, 10.9 um
   leaf_split: clknet_3_3__leaf_clk_regs 96.1 um, 13 sinks, in 2 groups of 0.0, 23.2 um
   leaf_split: clknet_2_0__leaf_u_accept.in_clk 72.5 um, 14 sinks, in 1 groups of 29.4 um
   leaf_split: clknet_2_1__leaf_u_accept.in_clk 60.3 um, 10 sinks, in 2 groups of 17.2, 28.5 um
   leaf_split: 1 leaf buffers moved to their sinks: clkbuf_2_0__f_u_accept.in_clk

The first sign-off of this run read 43.9 ps of clock slew and 41.8 ps of port
skew, so both pending rows were removed.

Hold margin
===========

Run 008 kept 0.7 ps of hold at the fast corner, and hold inside a block reads
4 to 6 ps worse in the top's flat timing. With a margin of 10 ps the repair
inserted 1,578 hold buffers after the tree (792 before), and the routed slice
keeps 6.7 ps. The cell area rose by 59 um2, to 53.6% of the area after macros
and halos.

Slew at the finish
==================

The first sign-off then failed electrical: eleven pins of one net read up to
322.3 ps at the slow corner against the library's 320 ps.

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst _15199_/A 0.3223 ns (at most 0.32), _15868_/A 0.3222 ns (at most 0.32)

All eleven are loads of ``net1847``, a 58-load net driven by ``place1853``
(``BUFx5_ASAP7_75t_L``). A larger buffer is wider and would need new wires,
but the SLVT flavour has the same footprint and pins. The finish stage now
extracts the routed wires, finds every driver within 5% of 320 ps and swaps it
to its SLVT flavour before the final database is written. The flow's own
extraction read the same 322.3 ps, and the swap brings the net to 311 ps.

A first version extracted the wires in the stage's own session, which drops
the router's patches from the database written after it. The second sign-off
then failed routing with thousands of minimum-area and corner-spacing markers,
and lvs with two wires missing from the GDS, and was stopped. The extraction
now runs in a process of its own on the fill database.

.. code-block:: text

   final_slew: place1853 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, 322.3 ps
   final_slew: 1 drivers within 5% of 320 ps, 1 swapped

The slice's LEF and its slow and fast Liberty views came out byte for byte as
before the swap, so the top, which was already running on them, needed only
the new GDS.

Routing and final timing
========================

Global route had no overflow (33.8% of the derated tracks) and the judge let
it route. Detailed routing took 39 minutes, part of it beside another run,
and converged in seven passes (7,330, 1,337, 818, 26, 11, 11 and 0).

.. code-block:: text

   global_route_post: PASS, setup WNS 24.2 ps, hold WNS 10.0 ps
   final_report: slow setup WNS 12.2 ps, TNS 0.0 ps
   final_report: fast hold WNS 6.7 ps, TNS 0.0 ps
   final_report: 16353 standard cells, LVT 5325, RVT 9447, SLVT 1581 (9.7%)
   utilization: standard cells 2502.9 um2, 53.6% of the free area

Sign-off
========

The first sign-off, before the swap, read SIGNOFF OPEN on electrical (the
slew above), on clocks (only the two pending rows, which no longer failed)
and on record (no recorded run yet). The second was stopped, as told above.
The third, on the swapped slice, had passed lock, placement, grid, size,
structure, design, parasitics, electrical, slack, corners, lvs, equiv, macros
and crossings when the machine running it was shut down, before its timing,
power, IR, gate simulation and record checks had reported.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Clock slew at register pins, TT
     - 85.5 ps
     - 43.9 ps
   * - Port skew
     - 55.6 ps
     - 41.8 ps
   * - Clock skew
     - 98 ps
     - 82 ps
   * - Setup slack, slow corner (sign-off)
     - +31.8 ps
     - +17.1 ps (first sign-off)
   * - Hold slack, fast corner (sign-off)
     - +0.7 ps
     - +6.7 ps (first sign-off)
   * - Worst data slew, slow corner
     - under 320 ps
     - 322.3 ps before the swap, 311 ps after it (flow extraction)
   * - Standard cells
     - 15,547
     - 16,353
   * - Hold buffers after the tree
     - 792
     - 1,578
   * - Utilization after macros and halos
     - 52.3%
     - 53.6%
   * - SLVT share
     - 10.2%
     - 9.7%

.. image:: images/009_slice_final.png
   :width: 600
