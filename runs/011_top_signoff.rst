==================================================
Run 011: top routed to GDS on the signed-off slice
==================================================

This run is the top's part of ``make signoff`` at commits ``a1759b0`` and
``80db4db``, with the top RTL of commit ``bba1512`` on the views of the slice
of run 010. Every
stage ran with 8 threads except detailed routing, which ran with 11 beside the
slice's sign-off with 4. Against run 007 the strips are placed at a density
of 0.35 with a site of padding beside every cell, and the clock tree hook
brings the port registers to the mean clock arrival in a new way.

Port registers
==============

A first attempt on the same placement ran the tree hook of commit
``e6c38b7``. Before the hook moved any port register, 146 of the 316 lay more
than 35 ps from the mean clock arrival (worst +103.2 ps), and after it 67 did,
the worst at +145.8 ps, against the sign-off limit of 55.55 ps. Its log
showed why. The 65 flit registers of probe channel 1 sit behind one clock
gate whose subtree came out about 45 ps late as a whole, and the hook had
moved some of them onto the gate's own net and onto the root of its subtree.
That load delayed every register below, and took the rest of the group to
117 ps late. A register moved onto a leaf likewise pushed that leaf's own
port registers (``u_probe_arb1.credit_in``, ``channel_valid``) to +79 ps.

The hook now works in three steps, and the tree stage of this run logged
each:

.. list-table::
   :header-rows: 1

   * - Step
     - Port registers beyond 35 ps (slow)
     - Worst (slow)
   * - Tree as built
     - 146
     - +103.2 ps
   * - Clock gate of the probe channel 1 flits fed from a tree net 101 um away, through its own buffer
     - 81
     - +103.5 ps
   * - 76 single registers moved to leaves within 40 um (no move taken back)
     - 5
     - +103.1 ps
   * - 4 late registers on 2 branches of their own, one from a net beyond 60 um
     - 1
     - +36.8 ps (fast: -32.3 ps)

Sign-off's clocks check on the routed top passed, so the port registers stay
within 55.55 ps of the mean on the extracted wires too.

The first attempt's global route had no overflow (6.29% of the resources)
and -2.4 ps of setup. Its detailed routing left 14,358 markers after the first
pass (29 minutes at 8 threads), and was stopped in its second pass, since
the fixed tree needed a new clock tree stage. The tree and global route stages
of this run were made in a second work tree of the same content, and ``make
signoff`` reused them by their content keys.

Slew at global route
====================

The global route stage repairs slew without a margin and before its hold
repair, and leaves 6 data pins over the library's 320 ps on global-route
parasitics (worst 342 ps). A development run on early slice views tried a hook
that repaired every net over 256 ps after the stage's own repairs and routed
the moved cells again. It left 10 pins over, some worse than before, and took
setup from +0.1 to -26.3 ps, so it was dropped.

Routing
=======

Global route had no overflow (6.28% of the resources) and kept +0.6 ps of
setup and +14.6 ps of hold on its own parasitics, after 1,177 hold buffers
(4,260 more went in after the tree). Detailed routing with 11 threads
converged in five passes and 67 minutes, at a peak of 23 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14360.
   [INFO DRT-0199]   Number of violations = 1786.
   [INFO DRT-0199]   Number of violations = 751.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Run 007, at the platform's density of 0.60, had left 1,839 markers after
three passes. The strips' logic now spreads over their free area, and the
design holds 44% of the core.

``make signoff`` runs the top beside the slice's sign-off under ``make -j2``,
and the flow's own make joined that job server. The route stage names its
steps without dependencies between them, so the fill step ran beside detailed
routing, failed on the missing database, and the stage failed when routing
ended. The flow now runs without the caller's make flags (commit
``80db4db``). The routed database itself was complete, so the stage's
remaining steps (fill cells, the stage's database and its SDC) were run again
on it by a copy of the script with the routing step left out, which stamped
the stage, and ``make signoff`` then went on from the final stage. The route
stage of this run was therefore not made in one pass of the script.

Final timing
============

The final stage extracts the routed wires and times each corner in its own
scene:

.. code-block:: text

   final: slow setup worst slack 17.4 ps, total negative slack 0.0 ps
   final: slow hold worst slack 11.7 ps, total negative slack 0.0 ps
   final: fast setup worst slack 279.8 ps, total negative slack 0.0 ps
   final: fast hold worst slack -3.7 ps, total negative slack -3.7 ps
   final: 49631 standard cells, 7897 um2, LVT 15861, RVT 30960, SLVT 2810 (5.7%)

One hold path fails at the fast corner, by 3.7 ps, into a scan input:

.. code-block:: text

   g_slice[2].u_collect.probe_return[1]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  424.27  420.62   -3.65 (VIOLATED)

The flow's own IR analysis of the final stage reads 2.09% on VDD and 1.85% on
VSS, against 2.5% for the top.

Sign-off
========

The full sign-off of the top ran with 8 threads and ``--record`` on this
layout, with the configuration of commit ``80db4db``:

.. code-block:: text

   SIGNOFF FAIL snoop_filter (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts from the checks that passed:

.. code-block:: text

   clocks      port_skew/func/SS/clk  0.038 ns (at most 0.05555); 0 of 316 port registers over
   clocks      slew/func/TT           57.159 ps (at most 60); 0 of 9819 pins over
   ir          drop/VDD               2.317 % (at most 2.5), 16.2 mV at g_pair[1].u_biq.u_queue.u_macro
   ir          drop/VSS               2.042 % (at most 2.5), 14.3 mV at g_pair[1].u_biq.u_queue.u_macro
   power       total                  22.21 mW on the run test=workload, mode func, corner TT
   drc         deck                   ran 258 rules on 267 of the die's 1332 windows; no judged marker
   lvs         opens, shorts          traced to the cells' pins (the kit has no LVS deck)
   coverage    lines, branches        100 % (663 of 663), 99.661 % (294 of 295)
   mutants     all, control           28 of 30 (1 other proved equivalent), 20 of 20

The power of the slices counts only as their Liberty views state it, and the
DRC deck ran on a fifth of the die's windows, as the command draws them; the
124,589 markers it left lie in 20 rules that the command notes stock blocks
break too and does not judge.

The levels check failed for a reason of the flow's making. ``make signoff``
called the slice's flow again, which remade the slice's GDS merge with a new
date in the file's header, and the slice's sign-off in the same run judged
that file, while the top had merged the copy in its views from the first
build. The slice's views target now copies the GDS again whenever the two
differ (commit ``5342a2e``).

The misses fall in two groups. Four are the configuration's: the structure
check found 37 constant outputs and 26 unread inputs that were not listed (the
flits' zero bits, ``apb_pslverr`` and the unwritten APB data bits), crossings
found the two handshake synchronizers of the register file and their held
words without an entry, and equiv and rtl found the 16 slice ``scan_in`` pins
connected differently from the synthesized netlist, since the chains reach
them only at layout. The entries now stand in the top's configuration (commit
``26f1f50``), with the slices' ``scan_in`` pins held at 0 for the functional
comparison, which the slice's own equiv covers. Partial runs
(``--only structure,crossings,equiv`` and ``--only rtl``) on this layout pass
all four; a full run has not yet confirmed them.

The rest are the layout's, and each stands in ``signoff/pending``:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst _65226_/B 0.4563 ns (at most 0.32), wire14481/A 0.4563 ns (at most 0.32)
   fail output_setup/func/SS: -0.030958 ns (at least 0), u_slice0/scan_out[3] to scan_out[1]; 1 of 237 endpoints miss
   fail hold/func/FF: -0.003652 ns (at least 0), g_slice[2].u_collect.u_probe_fifo.g_entry[4].word[11]$_DFF_P_/QN to g_slice[2].u_collect.probe_return[1]$_SDFF_PN0_/SI; 2 of 20553 endpoints miss

The slew misses lie on long nets of the victim copies' write path, where the
global route's repair, which works without a margin, left them, and the
extracted wires read worse than its estimate (342 ps at global route). The
output miss is the scan-out route from slice 0 to the north edge, timed
against the functional output budget. The hold miss is 3.7 ps into a scan
input. Each needs a small ECO on the routed top (buffers on the slow nets and
the scan-out route, and a hold buffer), which this run did not make.

The project's own checks ran on the final databases of both levels (``make
checks``): utilization, channels, both aspect ratios, both SLVT shares,
latency, the four-state simulation and the scan shift through every chain
pass. Flat timing fails on the same paths:

.. code-block:: text

   flat: FAIL slow setup WNS -32.32 ps, hold WNS 11.72 ps, limit 0; fast setup WNS 363.68 ps, hold WNS -3.65 ps, limit 0

.. image:: images/011_top_final.png
   :width: 600
