============================================
Run 013: the slice in one clean make signoff
============================================

This run is the slice's part of one ``make signoff`` at commit ``8f67167``,
started at 22:08 from an empty build folder in a second work tree of that
commit, with 8 threads in the flow and 4 in sign-off. No stage was run by
hand. A first attempt at commit ``f9c3fba`` was stopped after 6 minutes to
mend the ECO scripts (run 012), and the one before it, at commit
``022be52``, stopped in the slice's floorplan under ``make -j2``
(``no rule to make 2_1_floorplan.sdc``). The slice's flow now runs without
the caller's make flags.

The slice's RTL, constraints and flow are those of run 010, and the flow
repeats exactly at a fixed thread count, so every figure equals run 010's.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 316 s
   PASS  clocks       10 of 10 items passed, 476 s
   PASS  electrical   13 of 13 items passed, 316 s
   PASS  drc          3 of 3 items passed, 938 s
   PASS  mutants      2 of 2 items passed, 1013 s
   SIGNOFF PASS sf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 013
   * - Setup slack, SS
     - +17.1 ps
     - +17.1 ps
   * - Hold slack, FF
     - +6.7 ps
     - +6.7 ps
   * - Clock slew, TT
     - 43.9 ps
     - 43.9 ps
   * - Port registers from the mean arrival
     - 41.8 ps
     - 41.8 ps
   * - Static IR drop
     - 0.16%
     - 0.16%
   * - Power, workload at TT
     - 47.0 mW
     - 47.0 mW
   * - Cells, placed
     - 16,353
     - 16,353

In that work tree the lock check found nothing to compare and was not
applicable (its line, left out above, named the missing folder). In the main checkout
``signoff run --only lock`` passes on the same files. The DRC deck ran on
its sample of windows, as in run 010.

.. image:: images/013_slice_final.png
   :width: 100%
