=====================================================================
Run 015: the ECO's fixes on run 014's routed top, and a clean attempt
=====================================================================

This run tries the ECO stage's fixes of commit ``10f13eb`` (clear the
don't-touch marks before joining the supplies; repair slew to 80% of the
limit) on run 014's routed top, in the build folder of run 014, and starts a
second clean ``make signoff`` from an empty build folder beside it.

First try: RSZ-3006
===================

``make top-final`` at commit ``1531258`` reran only the ECO stage, whose key
had changed. With the wider slew margin, ``repair_design`` buffered a net into
a slice pin and stopped three minutes in:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_slice0/cfg_inject_mask[10]' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net inject_mask\[10\]

The ECO had marked the slices and the queue SRAMs don't-touch with the clock
tree. They have no other master and their placement is FIRM, so the mark kept
nothing that needed keeping; commit ``bbb5fd1`` leaves them unmarked.

The ECO stage on run 014's routed top
=====================================

The stage ran again at that content (commit ``bbb5fd1``; ``5d445b4`` changes
only the pending list) on the same routed database as run 014, with 11
threads, beside the clean attempt's slice flow:

.. code-block:: text

   eco: before: slow setup -13.5 ps, hold 10.1 ps
   eco: before: fast setup 286.5 ps, hold -21.1 ps
   eco: before: 0 pins over their slew limit
   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 9 buffers in 19 nets.
   [INFO RSZ-0040] Inserted 7 buffers.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco: repair added 31 cells, resized 3 and moved 0
   eco: removed the wires of 48590 nets
   [INFO DRT-0199]   Number of violations = 13754.
   [INFO DRT-0199]   Number of violations = 1756.
   [INFO DRT-0199]   Number of violations = 786.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing left 0 markers

The 21 nets within 20% of the slew limit (none over it) got 9 buffers and two
resized drivers. The stage took 77 minutes, and the final stage timed the
result on its own extraction:

.. code-block:: text

   final: slow setup worst slack 8.2 ps, total negative slack 0.0 ps
   final: slow hold worst slack 12.9 ps, total negative slack 0.0 ps
   final: fast setup worst slack 286.4 ps, total negative slack 0.0 ps
   final: fast hold worst slack 4.3 ps, total negative slack 0.0 ps
   final: 48585 standard cells, 7823 um2, LVT 15854, RVT 29966, SLVT 2765 (5.7%)

The flow's own drop analysis, which could not count the tree's buffers in
run 014, read 2.04% at SS.

Sign-off of that top
====================

``signoff run signoff/snoop_filter.toml -j 8`` on this top, without
``--record``, into a folder of its own:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 372 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  routing      6 of 6 items passed, 1740 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sf_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 22.08, recorded as 210.18 (within 4.2)
   SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Grid, ir and electrical, which failed in run 014, passed: the tree's buffers
are on their supplies and no pin is over the slew limit at any corner. Setup
+8.2 ps at SS and hold +4.3 ps at FF. Both failures have one cause: the slice
flow's ``final`` target hands even a kept finish stage to the flow, whose GDS
merge is always out of date and writes the slice's GDS again with new dates
in its header. The slice's GDS therefore differed, in its dates only, from the
one that the slice's sign-off had judged, so ``levels`` failed and the top
counted no slice power (22.08 mW against 210.18 mW). Commit ``f0b34df`` keeps a
kept finish stage away from the flow, and the slice's sign-off ran again on
that GDS.

The clean attempt
=================

``make signoff`` at commit ``5d445b4`` started from an empty build folder in
a second work tree at 04:27, with the thread counts of run 013. The slice
gave SIGNOFF PASS with 28 checks (lock compared this time), every figure equal
to run 013. The top's detailed routing was then killed by the kernel for
memory after 27 minutes:

.. code-block:: text

   Command terminated by signal 9
   Elapsed time: 27:27.78[h:]min:sec. CPU time: user 11950.97 sys 792.28 (773%). Peak memory: 22737364KB.
   Out of memory: Killed process 7228 (openroad.bin) total-vm:23194200kB, anon-rss:22579692kB

The sign-off above was running beside it, on the other build folder, and
took the rest of the machine's 48 GB. ``make signoff`` had the same pattern
built in: the first stepping's sign-off beside the second stepping's routing.
Commit ``7a36ec1`` runs the top's sign-offs and the stepping's routing one at
a time, and only the slice's sign-off beside the top's flow.

The two builds also show that the top's clock tree step does not repeat
exactly: at the same stage key (same inputs and thread count), the clean
attempt's clock tree step and global route differ slightly from run 014's
(after the tree, 4,256 hold buffers against 4,261; at global route 58,222
cells against 58,228 and 568,513 um of wire against 568,410 um). The placed
database before it was identical to the byte. A clean pass therefore need
not reproduce a figure of an earlier build exactly.
