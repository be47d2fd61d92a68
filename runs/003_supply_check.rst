=================================================
Run 003: unpowered buffers after global placement
=================================================

The slice floorplan check gained a test that every supply pin sits on a net
of its type. On the database of run 001 it failed:

.. code-block:: text

   FAIL place1912/VDD is not on a POWER net
   FAIL place1912/VSS is not on a GROUND net
   FAIL 1967 more supply pins are not on their nets
   check: FAIL, 6 problems

The 989 cells were the buffers that timing-driven placement inserts. The
flow runs ``global_connect`` only in its final report, so every cell added
after the floorplan stays unpowered until then. Both levels' post-placement
hooks now run ``global_connect``. The rerun at commit ``5d486ff`` passed:

.. code-block:: text

   check: supply connections
   check: PASS

Runtime: not recorded. The same check takes 5 s on the placed slice in CI
today.
