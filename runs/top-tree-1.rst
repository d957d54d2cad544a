top-tree-1: the top's clock tree against the partitions' insertion delay
========================================================================

The top's tree was built on the top-4 placement, redone with the tile's views
written from its routed database (``6_final.odb`` and ``6_final.spef``, one
corner a session, no driving cell). The front end had no routed database yet,
so its placed views stand in. Those carry an ideal clock inside, so its
registers sit at its pin, and its clock pin loads 560 fF, the whole unbuffered
clock net. The tile's routed views give a clock pin of 11.8 fF and a
``max_clock_tree_path`` of 193.4 ps (slow) and 122.1 ps (fast). The tile's own
registers average 187.7 ps and 112.9 ps after its pin.

The tree builder hangs a partition's clock pin on a leaf of the register tree,
or on a macro tree of its own, so the partitions were clocked 300 to 500 ps
late in a first trial. ``flow/cts_top.tcl`` therefore takes the partitions'
clock pins off the net, lets ``clock_tree_synthesis`` build the register tree,
and then drives the partitions from a trunk of BUFx16f from ``core_clk`` up the
top logic and east along the central channel, with a BUFx8 tap at each pin. A
second ``clock_tree_synthesis -clk_nets`` call on the partitions' net stopped
with CTS-0065, so the trunk is placed by the script. Each branch and the
register tree are then padded with BUFx4 stages (26 ps each at the slow
corner) until every level's registers meet the latest of them. The register
tree has to sit behind the first stage before the partitions are measured,
because moving its load off the port's net makes the trunk 48 ps faster.

.. list-table:: Registers of each level after the tree (ps, placement parasitics)
   :header-rows: 1

   * - Level
     - Pin, slow
     - Registers, slow
     - Registers, fast
     - Against the top, slow
     - Against the top, fast
   * - top (mean of its own registers)
     -
     - 495.4
     - 291.6
     -
     -
   * - ``u_tile0``
     - 289.0
     - 482.4
     - 293.9
     - -13.0
     - +2.3
   * - ``u_tile1``
     - 297.4
     - 490.8
     - 298.2
     - -4.6
     - +6.6
   * - ``u_tile2``
     - 280.9
     - 474.3
     - 291.8
     - -21.1
     - +0.2
   * - ``u_tile3``
     - 285.3
     - 478.7
     - 301.2
     - -16.7
     - +9.6
   * - ``u_frontend`` (placed view)
     - 477.3
     - 477.3
     - 242.2
     - -18.1
     - -49.4

The tiles meet the top within 30 ps at both corners. The front end misses by
49 ps at the fast corner, and its tap breaks the slew limit (1,045 ps against
320 ps), both because of the 560 fF pin of its placed view. The trunk to
``u_tile3`` alone takes 285 ps at the slow corner, so the top's registers sit
about 495 ps after ``core_clk``, against 276 ps for the register tree alone.

.. list-table:: Timing in functional mode (ps)
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Area (um2)
   * - after the tree
     - -25.2
     - -97.6
     - -80.6
     -
   * - after repair
     - +9.6
     - +12.9
     - -23.7
     - 40,286

The fast-corner hold misses are ``u_export.m_axis_tlast`` (-23.7 ps) and
``m_axis_tdest`` (-8.5 ps). The ``est_*`` and ``m_axis_*`` registers stay on
the register tree and were not moved to an earlier branch.

This run was made outside make, on a copy of the placed database, because the
partitions' constraints and the front end's RTL changed while it ran, and a
make of the top would have placed the tile again. No 4_cts.odb of the top was
saved. Not run: shift-mode hold, routing, the final views and sign-off.
