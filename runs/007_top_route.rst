=====================================================
Run 007: top through clock tree and global route
=====================================================

This run took the top RTL of commit ``bba1512`` from synthesis towards GDS on the
routed slice's views of run 006 (``bash flow/snoop_filter/run.sh``, 8 threads), and reached detailed routing.
The run script now keys each stage on the content of its inputs, so a stage
reruns only when its settings, hooks, constraints, RTL or slice views change.

Clock tree
==========

With the stock tree builder the slices and the queue memories share one macro
tree apart from the registers. The builder balanced the slices by their views'
insertion with a chain of about 160 delay buffers in front of every register,
and the mean register arrival came out at 893 ps at the slow corner. Paths
between the gated and the ungated registers then carried the 5% derates on
about 800 ps of unshared clock, and hold repair met 9,400 endpoints. Its own
legalization also failed (``DPL-0036`` on ``delaybuf_77_clk`` and
``delaybuf_177_clk``), because the builder had put two delay buffers in a
rowless slice channel.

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
  clock branches about 1,250 times instead of at most of its 9,800 hops.

Blockages over the three slice channels keep the tree's buffers out of them.
The flow's own mode now leaves the test controls without a setup budget at the
functional period, where ``scan_en`` into the slices had read -1,711 ps on a
path that is constant in ``func`` and runs at 10 ns in ``shift``.

Result at global route
======================

Placement with the registered reset copies met the placement target: the
worst setup slack at global placement is +64.1 ps at the slow corner
(placement parasitics, ideal clocks), against -66.7 ps in run 005. The path
that set run 005 is gone; the worst path now ends at
``g_slice[0].u_collect.probe_return[0]``.

.. code-block:: text

   report: 39486 standard cells (taps aside), LVT 13389, RVT 23576, SLVT 2521 (6.4%)
   worst slack max 64.11

After the tree and the repair, global route had no overflow on any layer
(M2 8.1%, M3 10.2% of the resource used), and the repair at global route
inserted 511 hold buffers and left setup at +0.54 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 1031 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 511 hold buffers.
   global route report_worst_slack
   worst slack max 0.54

Detailed routing was still running, about an hour in, when this record was
written, so the run has no routed database, GDS, extracted timing or sign-off
run yet. The picture shows the top at global route.

.. image:: images/007_top_global_route.png
   :width: 450
