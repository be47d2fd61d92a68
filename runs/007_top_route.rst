===============================================================
Run 007: top through clock tree and global route, route stopped
===============================================================

This run took the top RTL of commit ``bba1512`` from synthesis towards GDS on
the routed slice's views of run 008 (``bash flow/snoop_filter/run.sh``, 8
threads). The run script keys each stage on the content of its inputs, so a
stage reruns only when its settings, hooks, constraints, RTL or slice views
change, and it works on a copy of the slice's views, because the slice flow
clears them whenever it reruns. The slice of run 008 is taller (73.44 um), and
the top outline follows it at 365 x 354 um.

Clock tree
==========

With the stock tree builder the slices share one macro tree with the clock
gates, apart from the registers. In a development run on views of the slice at
its clock-tree stage, the builder balanced the slices by their views'
insertion with 158 delay buffers in front of every ungated register, and the
mean register arrival came out at 893 ps at the slow corner. Paths between the
gated and the ungated registers then carried the 5% derates on about 800 ps of
unshared clock, and hold repair found 9,764 endpoints within its 15 ps margin.
The builder's own legalization also failed (``DPL-0036`` on
``delaybuf_77_clk`` and ``delaybuf_177_clk``), because it had put two delay
buffers in a rowless slice channel.

The macros now leave the tree before it is built (``pre_cts.tcl``) and come
back after it (``post_cts.tcl``):

- The queue memories hang on the tree net within 60 um that runs about 60 ps
  ahead of the registers' mean. Their nearest leaves came out late, and their
  write inputs need 50 ps of hold.
- Each slice gets a buffer beside its clock pin, fed from the tree net near it
  or from a trunk from the clock port, whichever brings its registers (pin
  arrival plus the view's insertion) closest to the mean. Buffers in front of
  the slice, or at the root, trim the rest.
- Port registers still more than 35 ps from the mean move to a better tree net
  nearby, or get a branch of their own. A branch that crosses the slice column
  had left the probe channel 0 registers 144 ps late.
- The scan chains are restitched leaf by leaf, so that a chain crosses between
  clock branches about 1,240 times instead of at most of its 9,800 hops. In
  the development runs this took the hold endpoints from 9,407 to 4,083.

Blockages over the three slice channels keep the tree's buffers out of them.
The flow's own mode now leaves the test controls without a setup budget at the
functional period, where ``scan_en`` into the slices had read -1,711 ps on a
path that is constant in ``func`` and runs at 10 ns in ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - Stock tree, development views
     - Run 007
   * - Mean register clock arrival
     - 893 ps (585 ps fast)
     - 630 ps (426 ps fast)
   * - Delay buffers from the tree builder
     - 158
     - 67
   * - Slice registers from the mean
     - -24 to -62 ps
     - -4 to +4 ps (-12 to -3 ps fast)
   * - Worst port register from the mean
     - -52 ps
     - -41 ps (+34 ps fast)
   * - Hold endpoints after the tree (15 ps margin)
     - 9,764
     - 3,043
   * - Hold buffers after the tree and at global route
     - not reached
     - 4,604 and 511

Placement and global route
==========================

Placement with the registered reset copies met the placement target: the
worst setup slack at global placement is +64.1 ps at the slow corner
(placement parasitics, ideal clocks), against -66.7 ps in run 005. The path
that set run 005 is gone, and the worst path now ends at
``g_slice[0].u_collect.probe_return[0]``.

.. code-block:: text

   report: 39486 standard cells (taps aside), LVT 13389, RVT 23576, SLVT 2521 (6.4%)
   worst slack max 64.11

The placed top passes the floorplan check (365 x 354 um, aspect 1.03,
channels of 9.98 to 10.03 um, no other pin in the 70 um below the home-agent
port), and ``signoff run --early`` on it passed lock, taps, exceptions,
constrained and sdc (SIGNOFF PARTIAL, as an early run always is).

Global route had no overflow on any layer (5.1% of the resource used), and
the repair there inserted 511 hold buffers and left setup at +0.54 ps in the
flow's own mode, which holds the request inputs and probe outputs to the
second stepping's 610 ps and 560 ps:

.. code-block:: text

   Total         13226216        674915            5.10%             0 /  0 /  0
   [INFO RSZ-0046] Found 1031 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 511 hold buffers.
   globalroute__timing__setup__ws 0.542122

Detailed routing
================

Detailed routing started from that global route and ran at 8 threads with
about 20 GB of memory. Its first passes left many markers on M2 and M3,
although those layers are only 8% and 10% used over the die. The markers are
local, and the picture shows the strips' logic packed in dense clusters
beside the slice column:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18170.    (pass 0, 34 minutes)
   [INFO DRT-0199]   Number of violations = 2522.     (pass 1, 47 minutes)
   eolKeepOut  M2 816   Metal Spacing  M3 430   Recheck  M2 227
   [INFO DRT-0199]   Number of violations = 1839.     (pass 2, 26 minutes)

At about a quarter fewer markers a pass, the route would have needed many more
passes, and the slice had meanwhile been routed again, so these views no longer
match its latest layout. The run was stopped two hours into detailed routing.
It has no routed database, no fill, no extracted final timing, no GDS and no
sign-off run. The next attempt should run on the new slice views and spread
the strips' logic over their large free area (a lower placement density)
rather than wait longer on the same placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
   * - Synthesis
     - 110 s
   * - Floorplan and power grid
     - 128 s
   * - Global placement with scan stitching
     - 418 s
   * - Repair and detailed placement
     - 186 s
   * - Clock tree and repair
     - 468 s
   * - Global route and repair
     - 716 s
   * - Detailed routing
     - stopped after 118 minutes

Not run: detailed routing to the end, fill, the final report with extracted
parasitics at each corner, IR drop, GDS merge with the slice, and
``signoff run signoff/snoop_filter.toml``. The power feed points in the
sign-off configuration come from the 365 x 354 um floorplan of this run.

.. image:: images/007_top_global_route.png
   :width: 450
