frontend-route-2: the front end on its frozen outline, to GDS with a swap ECO
============================================================================

The frozen RTL of the front end synthesizes to 12,720 cells (1,733.5 um2 of
cells and 749.1 um2 of SRAM), which filled 57% of the outline sized from the
first synthesis. The outline is now 52.326 x 96.12 um, for 51.0% (commit
d34bfd5), and the front end was built again from its floorplan at
THREADS=8.

Setup at the slow corner missed after the tree and stayed missed through
routing, on register-to-port paths of the update bus::

    Startpoint: row1_upd_index[0]$_SDFF_PN0_
    Endpoint: row1_upd_index[0] (output port clocked by core_clk)
    198.26 ^ row1_upd_index[0]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_L)
    262.35 v row1_upd_index[0]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
    319.17 ^ row1_upd_index[0] (out)
    -650.00  output external delay
    -10.16   slack (VIOLATED)

The register's leaf clock arrives 15 ps after the mean, and its 64 ps of
clock-to-output is half of the 126 ps that the port budget leaves; the
buffers behind it were already SLVT. The new ECO stage (``flow/eco.tcl``)
swapped six cells on the worst paths to their SLVT twins, the two
``row1_upd_index`` flops among them, without touching the routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS func (ps)
     - Hold FF func (ps)
     - Hold FF shift (ps)
   * - tree (4_1_cts)
     - -13.9
     - +12.0
     - 
   * - global route
     - -15.0
     - +10.8
     - 
   * - routed, extracted
     - -10.7
     - +7.2
     - +8.6
   * - after the ECO (final)
     - +0.1
     - +7.2
     - +8.6

Detailed routing ended with no violation. The final database has 15,319
cells without fill (2,953.3 um2). The +0.1 ps is thin: the flat timing and
the sign-off run decide it.
