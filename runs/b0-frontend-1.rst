b0-frontend-1
=============

The first layout of the revision B0 front end, built by ``make
b0-final-aca_frontend`` from the patched copy of the tree at commit cbdad6f
with the RTL patches ``eco/b0/20`` and ``21``. Its floorplan is A0's
floorplan script run on the B0 netlist and checked against A0's final
database (run frontend-route-2). Every later stage is A0's script, at A0's
pinned thread count of 8.

Synthesis fills 55.3% of A0's core with cells and SRAMs (A0: 51.0%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - placement
     - +1.2 ps
     - +11.2 ps
     - ideal clocks
   * - clock tree
     - -0.8 ps
     - +11.9 ps
     -
   * - global route
     - -3.1 ps
     - +8.5 ps
     - no overflow, 3,283 um2
   * - detailed route
     - -7.8 ps (TNS -63.5 ps)
     - +5.1 ps
     - 4,265, 717, 595, 43, 0 markers in 1 h 30 min, beside the top's routing
   * - swap ECO, final
     - +0.0 ps
     - +5.1 ps
     - 65 cells to SLVT; shift hold +7.5 ps

The swap ECO took the worst path of any group until none of its cells had an
SLVT twin left, and stopped with setup at +0.0 ps, short of its 2 ps margin.
A0's front end ended at +0.1 ps the same way. The views were then written
again with the pin limits and the mean clock arrival of commit d2756b5
(``make b0-abstract-aca_frontend``): 167.2 ps at SS.

Sign-off
--------

``signoff run signoff/b0/aca_frontend.toml -j 4 --record`` on this database,
from the B0 tree of commit af0d322, gave ``SIGNOFF PASS aca_frontend-b0: 29
passed``, among them frozen (outline, pins and pin order equal to A0's final
front end), slack (36 of 36), electrical, drc, lvs, ir, bench and mutants (one
survivor in the SRAM model's unused read bits). An earlier run at lower
priority was stopped by its two-hour time-out before it reported, and was
run again.
