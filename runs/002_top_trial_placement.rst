===================================================
Run 002: first top synthesis and global placement
===================================================

This run took the top RTL of commit ``1502101`` through synthesis with the
slices as hardened blocks (views written from the placed slice of run 001),
the scripted floorplan and pins, the grid up to M9, scan stitching and global
placement (``bash flow/snoop_filter/run.sh``, 8 threads, about 8 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 43,176 with 6 macros, about 40,000 without buffers and ties
   * - Flip-flops and clock gates
     - 10,057 and 246
   * - SLVT share
     - 12.9%
   * - Outline
     - 365 x 335 um, from the slice outline, 100 um strips, a 25 um north
       strip and 10 um slice channels
   * - Standard-cell area
     - 7,290 um2
   * - Global-route tiles overflowing at placement
     - 0.45%

The top's own logic is about 2.7 times the plan's 15,000-cell estimate. The
flip-flops are set by the buffering: the ingress stores, the 64-entry victim
copies beside T1 and the T2 FIFOs. It stays under the size bar of 45,000.

The flow's own report read WNS -1381 ps and TNS -37,215 ps at global
placement. The worst items were the placement-stage slice model (the slice's
``scan_en`` net was still unbuffered at its own placement stage) and about
10,000 ``scan_en`` pins at about -205 ps, which the resize step buffers. On
functional endpoints alone the worst path was -7.7 ps, from
``g_pair[0].u_biq.stage_valid`` to ``g_slice[1].u_steer.req_pointer``; it was
sent back to the RTL. The T1-to-slice request pins had +696 ps and the slice
outputs to T2 +265 ps; the request inputs at the second stepping's 610 ps
had +341 ps and the probe outputs at 560 ps +236 ps.

The placement check passed; on a spoiled copy (one slice lifted 5 um, one
probe pin moved into the keep-free zone) it failed three rules.

.. image:: images/002_top_place_gp.png
   :width: 450

Not run: decap fill, power-grid checks after legalization, IR drop, hold
(fast-corner hold TNS was -209 ps at global placement), clock tree.

The flow's own lines were not quoted when this record was written, and the
run's logs are no longer at hand, so the figures above stand without them.
