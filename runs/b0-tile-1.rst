b0-tile-1
=========

The first layout of the revision B0 tile, built by ``make b0-final-aca_tile``
from the patched copy of the tree at commit 08f7756 with the RTL patches
``eco/b0/10`` to ``14``. Its floorplan is A0's floorplan script run on the
B0 netlist and checked against A0's final database (run tile-route-3): the
outline, the eight SRAM places, the rows, the taps and all 134 pins match.
Every later stage is A0's script, at A0's pinned thread counts.

Synthesis gave 15,797 cells (A0: 14,494) and 2,077.2 um2 of cells, which with
the SRAMs fill 53.8% of the core (A0: 51.2%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Area
   * - placement
     - -24.2 ps (TNS -212.5 ps)
     -
     - 4,593 um2, 57%
   * - clock tree
     - +2.0 ps
     - +8.9 ps
     -
   * - global route
     - +2.1 ps
     - +9.0 ps
     - 4,738 um2, 59%, no overflow

Placement repair closed the weighted increment's stages, and the tree stage's
repair brought setup to +2.0 ps, against +1.6 ps for A0's routed tile.
Detailed routing had started when this record was written.
