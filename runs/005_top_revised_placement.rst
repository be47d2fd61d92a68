==================================================
Run 005: top after the protocol revision, placed
==================================================

This run took the top RTL of commit ``1de6ee1`` through synthesis, floorplan,
scan stitching and global placement on views written from the placed slice of
run 004 (``bash flow/snoop_filter/run.sh``, 8 threads, 854 seconds).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 005
   * - Synthesized cells
     - 43,176
     - 40,574
   * - Placed standard cells (taps aside)
     - not measured
     - 40,220
   * - SLVT share at placement
     - 12.9% (synthesis)
     - 6.6%
   * - Worst setup slack, functional mode
     - -7.7 ps
     - -66.7 ps
   * - Total negative slack, functional mode
     - -14 ps
     - -462 ps

The victim-copy and credit paths that failed in run 002 now meet. The worst
paths are the synchronized core reset, which leaves ``u_core_reset`` in the
north strip and reaches the east-strip registers through about 900 ps of
buffers:

.. code-block:: text

   u_core_reset.u_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          76.7
   place5656/Y (BUFx6f_ASAP7_75t_L)                               545.2
   place5655/Y (BUFx6f_ASAP7_75t_L)                               730.9
   g_slice[2].u_collect.queue_return$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1079.7
   slack (VIOLATED)                                               -66.7

The fix is a registered copy of the core reset in each strip, as the slices
already get, which moves the reset release of those strips by one cycle; the
reset cycles in the interface document then change by one. It is left for the
next RTL change, so this run misses the placement target of -55 ps.

.. image:: images/005_top_place_gp.png
   :width: 450

Not run: timing repair, clock tree, routing, hold, IR drop.
