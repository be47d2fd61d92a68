=====================================================
Run 001: first slice synthesis and global placement
=====================================================

This run took the full-size slice RTL of commit ``8d56bf2`` through
synthesis at the slow corner, the scripted floorplan, scan replacement and
stitching, and global placement (``make -f flow/sf_slice/Makefile``,
8 threads, 5 minutes 16 seconds). It decided ``WAYS`` and the slice outline.

Cell count and ``WAYS``
=======================

The first mapping of the slice gave far fewer cells than the 24,000 of the
plan. ``WAYS`` can be 6, 7 or 8, and 8 comes nearest, so it stays 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``WAYS`` = 8
     - ``WAYS`` = 6
   * - Generic mapping, ASAP7 RVT SS (yosys, ABC)
     - 10,699 cells
     - 8,375 cells
   * - Flow synthesis (1_2_yosys.v)
     - 12,685 cells, 11,897 without buffers
     - not run
   * - Flip-flops and clock gates
     - 2,790 and 263
     - 2,170 and 263

Outline
=======

With 2,067 um2 of placed cells, a 175 x 88 um outline would leave the logic at
about 26% of the area after macros and halos. The width is set by the SRAM
row (eight 16.72 um macros as four MY and R0 pairs, with pin channels of
6.05 um), so the height was brought down to hold the 53% target:

.. code-block:: text

   utilization: core 10544.5 um2, macros with 2.0 um halos 6602.8 um2, free 3941.7 um2
   utilization: standard cells 2067.0 um2, 52.4% of the free area

The outline is 160.272 x 68.85 um, about 2.3:1. The top's outline follows
from it (run 002).

Timing at global placement
==========================

Slow corner, ideal clocks, placement parasitics, with scan flops, clock gates,
5% derates, 10% on the SRAM and the stated uncertainty
(``flow/scripts/report_placed.tcl``):

.. code-block:: text

   report: 12883 standard cells (taps aside), LVT 4177, RVT 7070, SLVT 1636 (12.7%)
   worst slack max 72.71
   tns max 0.00
   u_scrub.scrub_valid$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1049.88  977.17   72.71 (MET)
   u_port.inject_mask[57]$_SDFFE_PN0P_/D (SDFHx2_ASAP7_75t_R) 1038.39  951.41   86.98 (MET)

The worst paths start at the ``rst_n`` and ``cfg_inject`` ports, which carry
the partition's input budget of 666 ps. The S4 path from the next entry
through the encoder to all eight SRAM write-data pins had +177 ps, and the
SRAM read path to the S3 register +245 ps. After timing repair and detailed
placement (``3_5_place_dp``) the worst slack was +70.8 ps. Global routing on a
copy showed 2 overflowing tiles, at the mouth of the second pin channel.

.. image:: images/001_slice_place_gp.png
   :width: 600

Not run: clock tree, routing, sign-off timing. A trial clock tree put the SRAM
clock pins on the macro tree 80 to 280 ps after the flops and needed 2,651
hold buffers; the SRAM clock pins must move to the register tree first.
