===============================================
Run 017: the top with the denser grid (started)
===============================================

The top flow with the grid of commit ``f0bd5c1`` (M7 straps every 5.4 um,
M8 and M9 straps 2.0 um wide every 6.3 um), run by
``ROUTE_CORES=11 bash flow/snoop_filter/run.sh finish`` in a second work tree,
on the slice views of the clean attempt of run 015 (the same slice). Commit
``bd4915c`` writes the same grid from a table; it changes the grid script's
text, so its stage keys differ from this run's.

At global route, in the flow's own mode on global-route parasitics:

.. code-block:: text

   snoop_filter: grt done in 594 s
   snoop_filter: global route judged: overflow 0, setup WNS 0.5 ps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1691861         51383            3.04%             0 /  0 /  0
   M7             1876982         38605            2.06%             0 /  0 /  0
   Total         12978265        824319            6.35%             0 /  0 /  0

Hold +2.6 ps at global route, 563,298 um of wire. The twice denser M7
straps leave the layer at 2.1% use with no overflow, so the grid costs the
signal routing nothing measurable at this stage. Detailed routing had
started when this record was written; the ECO stage, the final report, the
new feed points and sign-off have not run.
