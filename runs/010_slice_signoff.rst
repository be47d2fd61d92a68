=====================================
Run 010: slice rebuilt and signed off
=====================================

This run is the slice's part of ``make signoff`` at commit ``e6c38b7``, from
an empty build folder on a new machine, with the slice RTL of commit
``09555f0`` (unchanged). The slice flow ran with 8 threads
(``make signoff-slice``, which builds ``slice-final``) and its sign-off with 4
threads and ``--record``. The first sign-off of the run failed only on its
record check, because the pending row for the record no longer had anything
failing under it; the row was removed (commit ``e6c38b7``), and ``make
signoff`` then reused every slice stage by the content of its inputs and ran
the sign-off again beside the top's flow.

Flow
====

The flow's figures are those of run 009 to the digit, as a run at a fixed
thread count should give: the same four clock leaves split, the same single
driver swapped to its SLVT flavour at the finish, and the same final report.
The layout picture of run 009 therefore stands for this run too. The finish
stage's slew search now runs in its own process (commit ``4bc84d9``), and the
sign-off below found the router's patches intact.

.. code-block:: text

   final_slew: place1853 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, 322.3 ps
   final_slew: 1 drivers within 5% of 320 ps, 1 swapped
   final_report: slow setup WNS 12.2 ps, TNS 0.0 ps
   final_report: fast hold WNS 6.7 ps, TNS 0.0 ps
   final_report: 16353 standard cells, LVT 5325, RVT 9447, SLVT 1581 (9.7%)
   utilization: standard cells 2502.9 um2, 53.6% of the free area

Detailed routing converged in seven passes (7,330, 1,337, 818, 26, 11, 11 and
0 markers) in 25 minutes. The whole flow, synthesis to views, took about 40
minutes.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts from its report:

.. code-block:: text

   clocks      slew/func/TT           43.863 ps (at most 60), u_accept.in_core[0]$_DFF_P_/CLK; 0 of 2804 pins over
   clocks      port_skew/func/SS/clk  0.041795 ns (at most 0.05555); 0 of 273 port registers over
   electrical  slew/func/SS           0 pins over; worst _15199_/A 0.3111 ns (at most 0.32)
   slack       setup/func/SS          0.017051 ns, cfg_inject to u_port.inject_mask[27]$_SDFFE_PN0P_/D
   slack       hold/func/FF           0.006743 ns, u_plru.g_set[153].stored[5]$_DFF_P_/QN to u_plru.g_set[155].stored[6]$_DFF_P_/SI
   ir          drop/VDD               0.15929 % (at most 0.5), 1.11 mV at g_way[0].u_sram.u_ram
   ir          drop/VSS               0.16043 % (at most 0.5), 1.12 mV at clkbuf_sram_7
   power       total                  47.02 mW on the run test=workload, mode func, corner TT
   drc         deck                   ran 258 rules on 36 of the die's 136 windows; no judged marker
   lvs         opens, shorts          0 of 16697 nets open, 0 shorts

The DRC deck runs on a sample of the die's windows, 36 of 136 here, as the
command draws them; the rest of the die was not checked by the deck in this
run. In those windows it left 12,623 markers in 12 rules that the command
notes stock blocks break too and does not judge. Setup is met at every corner in both modes (worst +17.1 ps, slow corner,
``func``) and hold likewise (worst +6.7 ps, fast corner). The macros take
44.5 of the 47.0 mW; the notes of the power check say that activity comes from
a run without cell delays and that the SRAM power is only what its Liberty
view states, so power and IR drop are estimates.

The record check wrote the 17 recorded figures to ``runs/signoff.csv``, where
they came out as those already recorded. The ``levels`` check does not apply
at this level; it runs in the top's sign-off against this report.
