===============================================
Run 012: causes of run 011's misses, ECO trials
===============================================

These trials ran on run 011's databases (commit ``80db4db``) in development
folders, at commits ``022be52`` to ``8f67167``. They decided the flow changes
and the ECO stage that the next clean pass uses. None of them is a sign-off.

Causes
======

Scan output bound. The flow times its own mode, in which the scan outputs
have only the shift budget, 0 ps of output delay against the mean clock
arrival. The functional bound of one cycle from the clock source, which
sign-off applies in ``func``, was never timed by the flow. The missing path
starts 315 ps into the cycle at ``u_slice0``, spends 428 ps inside the
slice's timing model and crosses the die to the north edge in 400 ps:

.. code-block:: text

   0.3150 ^ u_slice0/clk (sf_slice)
   0.7434 ^ u_slice0/scan_out[3] (sf_slice)
   1.1420 ^ scan_out[1] (out)
  -0.0310   slack (VIOLATED)

The flow's mode now keeps that bound as well. A global route with it (and
with the layer assignment below) on run 011's tree closed setup at +0.5 ps
on its own parasitics.

Data slew. The worst net, ``net14444``, runs 168 um on M2 and 14 um on M3
from a repair buffer (``wire14445``, BUFx16f) to a clock gate's enable and an
AND gate of the victim copy of pair 1. The global route stage repairs slew
once, before its incremental routes and its timing repair, and on its own
final parasitics 6 pins were already over the limit (337 ps at ``_65226_/B``).
Extracted, the same net reads 456 ps (5.7 kOhm and 40 fF). The global router
now assigns layers by resistance. On run 011's tree the stage then ended
with no pin over the limit on its own parasitics (6 before), and 994 of the
1,222 nets longer than 100 um lay mostly on M2 and M3 (1,071 before), so the
remainder is left to the ECO stage.

Hold. The failing scan path has 100 ps of clock skew between a gated branch
and a long leaf. On global-route parasitics it had +23.1 ps of hold, after
extraction -3.7 ps. The estimate reads the data wires heavier than the
extraction (30.4 fF against 17.2 fF on ``wire14488``'s net, 45.6 ps against
30.7 ps through ``wire14487``), so the flow's hold margin of 15 ps, which
it repairs against at global route, was not enough for this path. Raising
the margin for the whole design would buffer many paths that pass after
extraction. The ECO stage repairs hold on the extracted wires instead.

ECO stage
=========

The new stage ``eco`` sits between ``route`` and ``final``. It times the
routed top on its own extraction at both corners, repairs slew (10% margin),
setup and hold (5 ps margins) with the clock tree and slices kept, and
routes the touched nets. On run 011's routed top it found the 9 slew pins,
the two scan outputs at -64.0 ps in the flow's mode (the functional bound
with the clock uncertainty) and the one hold miss, and added 13 cells (12
buffers on slew nets and one hold buffer) and swapped 8 cells' threshold
voltage.

Its first trial stopped in detailed routing with 407,752 markers at 20% of
the first pass. Four trials on the untouched routed top, each stopped at the
same point, found the cause:

.. list-table::
   :header-rows: 1

   * - Before detailed routing, in the same session
     - Markers at 20% of the first pass
   * - Nothing
     - 429
   * - Fill cells removed
     - 424
   * - Incremental global route started and ended
     - 429
   * - Clock nets marked don't-touch
     - 429
   * - Every step of the ECO but the repair
     - 408,152
   * - Extraction alone
     - 408,153

Detailed routing in a session that has run the extractor reads false
markers all over the untouched wires. The stage now extracts in a session
of its own (``flow/snoop_filter/eco_extract.tcl``) and reads the SPEF, and
its routing then read 472 markers at the same point. The trial was stopped
there to free the machine for the clean pass, so its end figures are not
known. The clean pass runs the stage in full.

Two further faults were found in these trials and fixed: the slice's flow
stopped at 'no rule to make 2_1_floorplan.sdc' under ``make -j2`` in the
first attempt at the clean pass (commit ``573cb81``), and a ``return`` outside
any procedure stopped the second stepping's timing step (commit
``8f67167``).

Runtime: not recorded for each trial, and the trials' logs are no longer at
hand.
