tile-tree-1: SRAM clocks and the freed scan enable after the tree
=================================================================

The first clock tree of the row tile, on the tile-4 placement, left 1,356
endpoints missing hold and took 1,018 hold buffers. Two causes showed in the
report after the tree.

The flow's sessions give ``scan_en`` and ``scan_mode`` an input delay of 0 against
the ideal clock. Once the tree is built, that input arrives the whole insertion
delay ahead of every flop, so every SE pin missed hold by about 210 ps::

    scan_en (in)                                   1.65
    input1333/Y (BUFx6f_ASAP7_75t_L)              26.54
    u_byte_bank.u_increment.below[15]$_DFF_P_/SE  30.00
    clkbuf_leaf_28_core_clk_regs/Y               222.42
    slack (VIOLATED)                            -209.55

The SRAM clock pins had been hung straight on the nearest leaf net of the
register tree. Each pin loads 25 fF, so a leaf with one SRAM carried 67 fF and
clocked its own 21 flops 35 ps late (slew 113 ps), and the SRAM 75 ps after the
flops that feed it.

After the tree, the back end now times both test controls from
``at_mean_arrival core_clk``, like the other inputs, and gives each SRAM a
BUFx12 of its own at its clock pins, driven from the net above the nearest
ungated leaf buffer. The SRAM pins are still taken off the clock net before
the tree is built, so the tree builder makes no macro tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after tree (ps)
     - Hold after tree (ps)
     - Hold endpoints
     - Hold buffers
     - Setup after repair (ps)
     - Hold after repair (ps)
   * - SRAMs on leaf nets, scan_en ideal
     - -50.8
     - -209.6
     - 1,356
     - 1,018 + 80
     - -33.8
     - -6.3 (fast)
   * - own SRAM buffers, scan_en at the mean
     - -12.6
     - -26.4
     - 785
     - 349
     - -7.3
     - -5.7 (fast)

The figures are at the slow corner unless marked, with placement parasitics.
What is left after repair are port paths. The hold and setup windows of the
input registers (``random3``, ``length3``, ``bucket3``) are closed at these
budgets, which the run record tile-route-1 describes.
