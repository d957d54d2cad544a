top-route-4
===========

This run gives the epoch tick register and the export capture registers fixed
places in the top logic, and replaces the top's power grid. It starts from the
floorplan of the frozen RTL's netlist (synthesis unchanged since top-route-2).

Held registers
--------------

In top-route-2 the placer drew the epoch tick register and part of the
64 capture registers of ``u_export`` 90 to 140 um east of the top logic, next
to the notch pin and to the tiles' sweep-data pins. The tree builder then
hung them on a leaf (``clkbuf_leaf_27_core_clk_regs``) whose parent stood in
the top logic, and they were clocked 58.6 ps after the mean at SS. The soft
blockages of top-route-3 kept most cells in the top logic but still left
eight capture registers and the tick register in the channels.

The floorplan stage now swaps these 65 flops to their scan flops and places
them FIRM at the east edge of the top logic: the capture registers in four
columns, one per tile, on every other row from y = 91.26 um, and the tick
register at (54.0, 100.17) um. The long runs from the notch pin and from
the tiles' sweep pins are left to repair. At global routing the registers
are clocked close to the rest of the top logic:

.. list-table:: Clock arrival after the mean of the top's registers, global route
   :header-rows: 1

   * - Register
     - SS
     - FF
   * - ``u_epoch_control.tick_pin``
     - +27.1 ps
     - +16.9 ps
   * - capture registers, earliest and latest
     - +25.4 to +30.3 ps
     - +15.9 to +19.7 ps
   * - top-route-2, ``tick_pin`` (sign-off)
     - +58.6 ps
     -

Power grid
----------

The top's rows now step up to M6 as the partitions' rows do (M5 straps of
0.12 um and M6 straps of 0.288 um at a pitch of 5.4 um), so that no stacked
via runs from the M2 rails to M7. M7 (0.544 um) and M8 (1.6 um) run in
VDD and VSS pairs at 5.4 um, the partitions' M6 pitch, and M9 (1.6 um) at
10.8 um. The M6-to-M7 and M8-to-M9 connections keep their cut pitches. The
core grid's M5 and M6 straps stop at the partitions' halos; none is drawn
over a partition.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - placement
     - +36.3 ps
     - +14.7 ps
     - no held register east of the top logic
   * - clock tree
     - +9.9 ps
     - +11.8 ps
     - partitions' registers within 6 ps of the top's at SS, 26 ps at FF
   * - global route
     - +5.6 ps
     - +12.0 ps
     - no overflow, 15.9% of the resources used, 15 minutes from floorplan

Detailed routing runs at 12 threads, a count now pinned in the Makefile for
this stage.
