===============================================================
Run 019: the tree step with early clock gates delayed (started)
===============================================================

``make signoff`` at commit ``8e7f0fa`` (the early-gate step of
``flow/snoop_filter/post_cts.tcl`` and the ECO stage's 10 ps hold margin),
then at ``a94dcf8`` (the second stepping's script, whose stage had not
started), in the build folder of runs 015 and 018. The slice and the top's
stages up to placement were reused by their stage keys, so the tree was
built on run 018's placement. Threads as in run 018.

The slice's sign-off passed again (SIGNOFF PASS, 28 checks, figures equal
to run 013).

The tree step:

.. code-block:: text

   post_cts: clock gate u_probe_arb1.u_flit_gate.u_icg, 65 port registers -25.6 ps early, one more buffer before its clock pin
   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -33.8 ps early, one more buffer before its clock pin
   post_cts: clock gate u_ha_arb.u_flit_gate.u_icg, 58 port registers -21.6 ps early, one more buffer before its clock pin
   post_cts: slow corner, 316 port registers, 0 beyond 35 ps of the mean, worst +34.1 ps at u_ha_arb.credit_in$_DFF_P_/CLK
   post_cts: fast corner, 316 port registers, 0 beyond 35 ps of the mean, worst -33.9 ps at u_ingress1.port_flit[54]$_DFF_P_/CLK
   snoop_filter: cts done in 765 s
   snoop_filter: grt done in 599 s
   snoop_filter: global route judged: overflow 0, setup WNS 0.2 ps

Run 018's tree, on the same placement, ended with 73 port registers beyond
35 ps at SS (worst -54.1 ps). The figures are the flow's own, on placement
parasitics with the built tree; sign-off judges port skew on the routed and
extracted top, which this record does not yet reach. Global route has no
overflow (M7 at 2.1% use as in run 018) and 196 hold buffers from its
repair.

Detailed routing and the ECO stage's repair:

.. code-block:: text

   snoop_filter: route done in 4519 s
   eco: before: slow setup 23.0 ps, hold 3.3 ps
   eco: before: fast setup 302.3 ps, hold 4.1 ps
   eco: before: 2 pins over their slew limit
   eco: repair added 14 cells, resized 2 and moved 0
   eco: removed the wires of 47000 nets

Detailed routing went from 13,614 violations to 0 in seven iterations. At
the 10 ps hold margin the ECO stage found 13 endpoints under it and added
10 hold buffers; with the slew repair, 14 cells added and 2 resized. The
ECO stage then routed the top again and the final report followed:

.. code-block:: text

   eco: detailed routing left 0 markers
   snoop_filter: eco done in 4172 s
   final: slow setup worst slack 20.9 ps, total negative slack 0.0 ps
   final: slow hold worst slack 17.2 ps, total negative slack 0.0 ps
   final: fast setup worst slack 301.7 ps, total negative slack 0.0 ps
   final: fast hold worst slack 9.8 ps, total negative slack 0.0 ps
   final: 46967 standard cells, 7709 um2, LVT 15876, RVT 28251, SLVT 2840 (6.0%)

Fast hold in the flow's own report is +9.8 ps, against +5.2 ps in run 018.
The top reached GDS; the first stepping's sign-off had just started when
this record was written, and its checks, the second stepping and its
sign-off had not run.
