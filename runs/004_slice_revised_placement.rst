====================================================
Run 004: slice after the protocol revision, placed
====================================================

This run took the slice RTL of commit ``09555f0`` (order markers, ORDER
probes, the reading flag, scrub forwarding and the redirect flag) through the
same flow as run 001, to global placement, with 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 004
   * - Synthesized cells
     - 12,685
     - 13,062
   * - Placed standard cells (taps aside)
     - 12,883
     - 13,247
   * - SLVT share at placement
     - 12.7%
     - 11.7%
   * - Utilization of the area after macros and halos
     - 52.4%
     - 53.5%
   * - Worst setup slack, functional mode
     - +72.7 ps
     - +28.3 ps
   * - Floorplan and scan check
     - pass
     - pass (4 chains, 2,804 scan flops, supplies connected)

The worst path is now the S4 write word to the SRAMs. It starts at the S4
opcode register, decodes the next entry, runs through the SEC-DED encoder's
XOR tree and then 170 ps of buffered wire to the write-data pins of all eight
SRAMs:

.. code-block:: text

   u_match.s4_opcode[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    111.6
   _18437_/Y (OA222x2_ASAP7_75t_R)                         522.2
   _19446_/Y (XOR2x2_ASAP7_75t_SL)                         737.9
   place1569/Y (BUFx3_ASAP7_75t_L)                         959.8
   g_way[0].u_sram.u_ram/wd_in[46] (fakeram_256x64)        999.7
   library setup time                                      -50.0
   slack (MET)                                              28.3

The scrub forwarding added a ninth input to the S3 entry select, and the SRAM
read path to S3 fell from +245 to about +168 ps. The path from S3 to the scrub
register gained about 90 ps. A trial clock tree with the flow's own repair on
this RTL closed at +18.7 ps worst setup (not recorded as a run: the SRAM clock
pins were still on the macro tree). Giving synthesis the SRAM timing and
splitting the encoder from the next-entry logic are the candidates for the
full pass.

.. image:: images/004_slice_place_gp.png
   :width: 600

Not run: clock tree, routing, sign-off timing, IR drop.
