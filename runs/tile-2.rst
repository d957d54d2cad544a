tile-2: tile outline for 51% and the repair margin
==================================================

The integrated RTL synthesized to 14,251 cells (2,294 flip-flops, 2 clock gates)
with 1,851.6 um2 of cell area and eight fakeregfile_128x64 of 280.9 um2 each.
The core for 51% is (1,851.6 + 2,247.0) / 0.51 = 8,036.5 um2, which at the
row height of 96.12 um gives an outline of 85.644 x 96.12 um.

In tile-1 repair closed setup to +0.14 ps, and the last detailed placement
lost 3 ps, so the pass that allows SLVT never ran::

    283* |  0 |  218 |  4 |  0 |  0 | +0.2% |  0.143 | ...
    worst slack max -2.93
    tns max -7.98

Repair now keeps a setup margin of 10 ps, and the flow legalizes before it asks
whether SLVT is needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - WNS (ps)
     - TNS (ps)
     - SLVT cells
   * - tile-1
     - no margin
     - -2.93
     - -7.98
     - 0
   * - tile-2
     - 10 ps margin, then SLVT where needed
     - +8.99
     - 0
     - 23 (0.2%)

Slack is at the slow corner with ideal clocks and placement parasitics. The area in the table of runs is the placed design area, SRAMs and partitions included.
