top-route-2: the top at placement density 0.45
==============================================

The top was placed again with a density target of 0.45 instead of 0.60
(commit a15469f), at THREADS=8, on the same partition views as top-route-1.
The top's cells now spread over the whole top logic region and into the west
end of the central channel (``runs/aca_top.png``).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-1 setup SS (ps)
     - top-route-2 setup SS (ps)
     - top-route-2 hold FF (ps)
   * - placed
     - +23.9
     - +19.1
     -
   * - tree
     - +9.1
     - +11.3
     - +11.8
   * - global route
     - -2.8
     - +7.2
     - +2.8

Global routing ended with no overflow (17.4% of the derated resources used,
M3 the fullest at 26.0%). Detailed routing then left 6,526 violations after
its first pass of 26 minutes, as many as top-route-1 (6,463), so the spread of
the cells did not change the router's work, and the cause is still to be
found from the markers of a later pass. The run had not finished when these
figures were written, so the top has no routed figure yet.
