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
repair brought setup to +2.0 ps. Detailed routing at 4 threads was clean
after seven passes (4,230, 551, 316, 4, 2, 2, 0) in 56 minutes. On the
extracted parasitics of the final database setup is +4.3 ps at SS and hold
+7.6 ps at FF in func (A0's tile: +1.6 ps and +7.9 ps).

The first attempt at the ECO stage stopped because the B0 tree in
``build/b0/src`` was made again by another ``make b0-src`` while this run
used it (the commit under it had moved), and the run went on from the routed
database once the tree was back.

Sign-off
--------

``make b0-signoff-aca_tile`` ran ``signoff run signoff/b0/aca_tile.toml`` on
this database at commit a0c0b0a. 29 checks pass, among them frozen (outline,
pins and pin order equal to A0's final tile), slack (36 of 36), electrical,
clocks, equiv, lvs, routing, drc, ir, power, gatesim (24 of 24), bench
(15 of 15), coverage, mutants and the goals. The verdict is ``SIGNOFF FAIL``
on one check alone:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for aca_tile-b0: run once with --record, and commit it
   figures: ... setup_slack_ns=0.004217 hold_slack_ns=0.007441 power_mw=83.497 cell_area_um2=2451.1

The run was made without ``--record``, so it wrote no figures to
``runs/signoff.csv``. It must be made once more with ``--record`` and the
rows committed. The utilization script gives 53.81% of A0's core, within the
55% target.

Sign-off with record
--------------------

``signoff run signoff/b0/aca_tile.toml -j 4 --record`` on the same database,
from the B0 tree of commit af0d322 (views written again with the pin limits),
gave ``SIGNOFF PASS aca_tile-b0: 29 passed``, and its figures are in
``runs/signoff.csv``.
