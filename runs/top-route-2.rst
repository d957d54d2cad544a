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
M3 the fullest at 26.0%). The first detailed-routing pass left 6,526
violations, as many as top-route-1 (6,463), so the spread of the cells did not
change the router's work.

Detailed routing
----------------

The stage was run again from the same global route at 14 threads, alone on
the machine, and ended clean after seven passes in 1 h 38 min:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 6,526
     - 783
     - 511
     - 30
     - 5
     - 5
     - 0
   * - Minutes
     - 15
     - 25
     - 18
     - 11
     - 8
     - 4
     - 17

A separate run of the first pass alone wrote its markers. Of the 6,526, 5,112
lie in the top logic region and 1,150 in the central channel, 136 at the front
end's south pin field and 88 in the seam. In the top logic they are spread
evenly (130 to 240 in each 10 um square), mostly M2 end-of-line keep-out and
M3 spacing between signal wires, and 1.4 times denser in the columns under the
M7 strap pairs than between them. The last five markers, in pass 5, were M3
spacing between VSS and a signal net beside those columns.

The top's grid joins its M2 rails to the M7 straps through stacked vias of the
strap's width (0.544 um), so that every crossing leaves pads on M3 to M6. The
router read 63,106 V2 and 42,011 V3 shapes, against 10,776 and 7,184 in the
tile, whose grid steps up through narrow M5 straps. This is the likely cause
of the slow passes. A top grid with an intermediate strap layer over its own
rows has not been tried, since it reruns the top from the power grid.

.. code-block:: text

   [INFO DRT-0033] V2 shape region query size = 63106.
   [INFO DRT-0033] V3 shape region query size = 42011.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 40728 um^2 61% utilization.

Signal wire length is 172,740 um (M3 57,623 um, M4 46,702 um, M7 1,422 um).
