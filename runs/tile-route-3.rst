tile-route-3: the tile rebuilt with the shift minimums and the stitching fix
===========================================================================

The tile was built again from its floorplan at THREADS=4 after two flow
changes: the shift SDC gives partition inputs the functional minimum of 20 ps
and outputs -20 ps (commit 1378277), and stitching removes the synthesized
constant buffers behind the RTL scan outputs (commit 64c8bd5). Placement, the
tree and global routing gave the same figures as tile-route-2 (setup +3.1 ps
after the tree, +0.0 ps after global routing), and detailed routing ended with
no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS func (ps)
     - Hold FF func (ps)
     - Hold FF shift (ps)
     - Scan output drivers
   * - tile-route-2
     - -1.7
     - +3.5
     - -16.3
     - doubled
   * - tile-route-3
     - +1.6
     - +7.9
     - +7.4
     - single

Both modes met on the extracted parasitics, so the ECO stage left the routed
database as it was. The first sign-off run on this build failed ``routing``
(9,134 minimum-area markers) and ``lvs`` (two wires missing from the GDS),
because that version of the ECO stage saved the database after extraction,
which drops the router's patch wires; see eco-1. It also failed ``sdc``,
because the shift-mode port entry of the configuration still asked for a 0 ps
input minimum. Both were fixed and the final views written again.

The scan shift simulation passes on the final netlist: four chains of 574,
574, 574 and 572 flops, each pattern out after exactly its traced length.

The last sign-off run, on the frozen RTL of commit fb2447c and after the
figure record was written, gives ``SIGNOFF PASS aca_tile: 28 passed``, with
setup +1.6 ps, hold +7.7 ps, 83.5 mW on the workload (an estimate, as the
SRAM power is the stated one) and 14,494 synthesized cells.
