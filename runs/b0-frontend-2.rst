b0-frontend-2
=============

The B0 front end rebuilt with the tree-stage changes of this revision's back
end, from the patched tree of commit 5076c04 (patches ``eco/b0/64`` to
``66``). The floorplan and placement repeat clean-1's. The tree stage orders
the scan chains by clock leaf and repairs hold with the kit's hold cells
first, then with buffers.

.. list-table:: Tree stage on the B0 front end's placement, scratch copies
   :header-rows: 1

   * - Variant
     - Hold buffers
     - Hold FF after repair
     - Area
   * - clean-1's tree stage
     - 1,605
     - +12.0 ps
     - 3,268 um2
   * - chains ordered by leaf
     - 1,276
     - +12.0 ps
     - 3,241 um2
   * - ordered, hold cells first
     - 500 HB4xp67 and 20 BUFx2
     - +12.0 ps
     - 3,201 um2

The first build of this run repaired with the hold cells in both passes of
the tree stage, and the second pass, run after the SLVT setup repair, left
the scan chain heads from ``scan_in`` short (RSZ-0064, -8.6 ps at SS). It was
stopped at detailed routing. The repair now ends with a pass in buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Hold buffers
   * - clock tree
     - -1.0 ps
     - +12.0 ps
     - 521
   * - shift hold
     -
     - +12.0 ps (shift)
     - 11
   * - global route
     - -3.6 ps
     - +10.3 ps
     - 28
   * - final
     - +1.0 ps
     - +5.2 ps (shift +5.2 ps)
     -

Detailed routing at 8 threads was clean after nine passes (3,749, 475, 420,
27, 12, 9, 4, 4, 0; clean-1: 4,333 first) in 40 minutes, beside the tile's.
The swap ECO took 17 cells to SLVT. The routed cells and SRAMs fill 65.8% of
the core (clean-1: 67.3%) against B0's bound of 66%, and the final database
holds 558 hold buffers (56.0 um2; clean-1's tree stage alone 1,605).

Hold at FF in the flow's final timing is +5.2 ps, thinner than clean-1's
+9.0 ps at sign-off. The worst path is the flag table's read enable
(``u_report.u_flag_table.u_macro/ren_in``), whose 50 ps hold is judged
against ``clkbuf_sram_0``; the routed clock net of that buffer, which loads
both SRAM clock pins, reaches the pin later than the placement estimate
gave, and the tree stage's 12 ps margin did not cover it.

Every one of the eight endpoints under +10 ps at FF is an SRAM input. Between
the hold repair of global routing and the final database the flag table's
read enable lost 7.7 ps (+12.9 to +5.2 ps), 5.5 ps of it in the launching
data path, which the global routes had made slower than the routed wires.
The hold repair now gives the SRAM inputs 6 ps more (``eco/b0/67``). A
scratch global route from this run's tree stage with that margin inserted 81
hold buffers in place of 28, and left the three worst SRAM inputs above
+44 ps at FF, which is about 5 um2 or 0.1 point of the core. It has not been
routed yet.

Scratch route with the SRAM margin
----------------------------------

The front end was then rebuilt from this run's placement on a scratch copy,
with ``eco/b0/67`` and the chain-end rule of ``scan_order.tcl``, at the same
thread counts, through the final database (its shift-mode report and GDS
were not made):

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers
     - Setup SS
     - Hold FF
     - Utilization
   * - b0-frontend-2
     - 558
     - +1.0 ps
     - +5.2 ps (flag table read enable)
     - 65.8%
   * - scratch, SRAM margin
     - 623
     - +0.2 ps
     - +10.1 ps (a scan link)
     - 66.0% (65.97%)

Detailed routing was clean after seven passes (3,918 first). The SRAM inputs
now lie above +11.7 ps at FF. The utilization meets B0's bound of 66% by
0.03 points, so the release run's front end is expected at the bound.

The final check of b0-frontend-2 failed on the scan enable: its tree holds
hold cells, and ``scripts/check_floorplan.tcl`` followed it only through
BUF cells, so it reported all 2,545 scan flops as shifting without
``scan_en``. The check now follows HB cells too, and passes on both
databases in B0's tree.
