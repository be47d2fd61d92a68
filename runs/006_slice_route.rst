==================================================
Run 006: slice clock tree and global route
==================================================

This run took the slice of run 004 (RTL of commit ``09555f0``, outline
160.272 x 68.85 um) from the placed netlist through the clock tree and global
route with 8 threads (``make -f flow/sf_slice/Makefile final``). It stopped
where the flow judges the global route, with setup 68 ps short at the slow
corner, and it measured the utilization that set the outline of run 008.
Global route took 5 minutes and the clock tree 2.

Clock tree and hold
===================

The trial tree of run 001 put the SRAM clock pins on a macro tree of their
own and needed 2,651 hold buffers. The SRAM clock pins now leave the clock
net before the tree is built, and each SRAM then gets its own ``BUFx12`` at the
mouth of its pin channel, tapped from the register tree at the level whose
arrival lies nearest the registers' mean. With the SRAMs on the register
tree and the 15 ps hold margin of run 004, the repair still inserted 2,391
buffers. Removing them again and timing the bare tree showed where they went:

.. code-block:: text

   SI   2254 endpoints under 20 ps, 269 negative, 1506 under 15 ps
   sram/wd_in 324 endpoints under 20 ps, 215 negative
   D    247 endpoints under 20 ps, 84 negative

Most of the buffers sat on scan links (``QN`` to ``SI``) that held with 5 to
15 ps to spare. The margin is now 5 ps, which covers the few picoseconds by
which hold inside a block reads worse in the top's flat timing. The repair
then inserted 683 buffers after the tree and 2 more at global route.

Pin channels
============

The first global routes overflowed at the mouths of the two middle pin
channels (385 overflows, 133 after 30 rounds, all on M3 and M5 between
y = 25.6 and 29 um). Placement had buffered each SRAM pin on its own, so a
channel carried up to 238 nets for the 252 signal pins of its pair, against
about 210 vertical tracks after the platform's 25% derating. The write data
and the address are the same for every way, so the new placement hook
(``flow/sf_slice/sram_fanout.tcl``) drives each channel's two pins of one bit
from one buffer at the channel mouth, and a ``BUFx6f`` beside the source gate
drives the four mouths. Every channel now carries 179 nets, and the global
route had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              137305         71761           52.26%             0 /  0 /  0
   M3              182880         68704           37.57%             0 /  0 /  0
   M4              142352         77848           54.69%             0 /  0 /  0
   M5              131432         20702           15.75%             0 /  0 /  0

Two attempts failed on the way. With the mouths driven straight from the
source gate, the mouth buffers saw 160 ps edges and the write data lost
200 ps. A branch buffer shared by two neighbouring mouths made the wires run
back on themselves and overflowed the band at x = 106 to 110 um. Global route
also spent about a minute a round taking the double-spacing rule off one
clock net at a time. The rule now stays only on the ungated tree, because the
256 pseudo-LRU gates each drive seven flops over a few microns.

Setup at global route
=====================

The judge after global route failed:

.. code-block:: text

   global_route_post: FAIL, setup WNS -68.2 ps, hold WNS 3.3 ps

   u_match.s4_opcode[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)          347.4
   _19410_/Y (XNOR2x2_ASAP7_75t_SL)                               1037.0
   sram_wd_in_48_driver/Y (BUFx6f_ASAP7_75t_L)                    1064.4
   sram_wd_in_48_0/Y (BUFx4_ASAP7_75t_L)                          1350.0
   g_way[0].u_sram.u_ram/wd_in[48] (fakeram_256x64)               1363.0
   g_way[0].u_sram.u_ram/clk                                      1377.7 - 1111
   library setup time                                              -50.0
   slack (VIOLATED)                                                -68.2

Two causes add up. The SRAM clock was tapped for the mean of all registers
(310 ps at the slow corner), but the S4 registers that launch the write data
lie behind three levels of gated tree and arrive at 347 ps, while the SRAM
clock arrived at 266 ps once the wires were routed. And the 40 fF trunk to
the far mouth ran about 230 um through the crowded band, where the router
detoured it on M2 and M4. The tap is now chosen for the mean of the 278
registers that launch the SRAM inputs or take its read data, and run 008
makes the band taller.

Utilization
===========

No cell is added after global route, so its figure is that of the final
design:

.. code-block:: text

   utilization: core 10544.5 um2, macros with 2.0 um halos 6602.8 um2, free 3941.7 um2
   utilization: standard cells 2448.8 um2, 62.1% of the free area

Cells grew 16% from global placement (2,107.9 um2), mostly clock buffers
(1,327 with delay buffers and dummy loads, of which 768 drive the pseudo-LRU
gates), the 360 fan-out buffers and 685 hold buffers. 53% needs 4,620 um2 of
free area, 16 rows more. The outline became 73.44 um tall (272 rows, a
multiple of 2.16 um so that it stays on the M4 track grid), for 52.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 (global placement)
     - Run 006 (global route)
   * - Standard cells (taps aside)
     - 13,247
     - 15,590
   * - Cell area
     - 2,108 um2
     - 2,449 um2
   * - Utilization of the area after macros and halos
     - 53.5%
     - 62.1%
   * - SLVT share
     - 11.7%
     - 10.3%
   * - Hold buffers
     - not run (2,651 in the trial tree)
     - 685
   * - Worst setup slack, slow corner
     - +28.3 ps (ideal clocks)
     - -68.2 ps (global route parasitics)
   * - Worst hold slack, fast corner
     - not measured
     - +3.3 ps
   * - Global route overflow
     - 2 tiles (run 001, on a copy)
     - 0

.. image:: images/006_slice_route.png
   :width: 600

The picture shows the slice at global route, with its clock tree and repair
buffers placed. Not run: detailed route, fill, extraction and sign-off,
because the judge stopped the flow before detailed routing. Run 008 carries
them out on the taller outline.
