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

Detailed routing
----------------

Detailed routing ran at 12 threads, a count now pinned in the Makefile for
this stage, and finished clean in seven passes and 1 h 27 min. The first pass
left 9% fewer markers than top-route-2's, and most of them are still in the
top logic, in M2 and M3 (1,383 of them M2 end-of-line keep-outs). The grid that
steps up through M5 therefore eases the router only a little. The stacked
vias were not what slowed it, and the top logic's own cell density is the
next thing to look at.

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Run
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Time
   * - top-route-2 (14 threads)
     - 6,526
     - 783
     - 511
     - 30
     - 5
     - 5
     - 0
     - 1 h 38 min
   * - top-route-4 (12 threads)
     - 5,961
     - 627
     - 381
     - 9
     - 4
     - 4
     - 0
     - 1 h 27 min

ECO and final database
----------------------

The swap ECO found nothing to swap: setup +9.7 ps at SS and hold +9.0 ps at
FF on the extracted parasitics, with two slew misses left at the inputs of
``place1018`` and ``place1019``. These buffers take bits 14 and 15 of
``u_tile3``'s sweep data 146 um from its pins, and the tile's output drives
that whole run, so no swap can reach it.

Sign-off
--------

``signoff run signoff/aca_top.toml -j 11 --record`` on this run's final
database (scripts at commit a411a49, flow scripts as in f0ec1c6):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst place1019/A 0.3335 ns (at most 0.32), place1018/A 0.325 ns (at most 0.32)
   FAIL  slack        36 of 39 items passed
           fail pending/hold/func/FF: nothing fails under the pending row aca_top:slack:hold/func/FF: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/func/*: nothing fails under the pending row aca_top:clocks:port_skew/func/*: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.3034 % (at most 2), 16.1 mV at u_tile2 (193.698, 49.497)
           fail drop/VSS: 2.0111 % (at most 2), 14.1 mV at u_tile0 (106.92, 157.167)

The hold miss, the shift-mode removal miss and the port skew of top-route-2
are gone, and so are the 17,483 V6 spacing markers: drc now fails only on
its pending row, which is removed. Every other check passed (24 in all),
among them routing, lvs, equiv, gatesim, crossings, constrained, bench,
coverage, mutants, power and the goals with the frozen outline. The verdict
was ``SIGNOFF FAIL`` on electrical and on the four pending rows that no longer
failed; the run took 41 minutes, 2,439 s of them in drc.

IR drop
-------

The grid of this run brings the sign-off's figure from 5.87% to 2.30%. The
drop map (``make ir-map``, ``runs/aca_top_ir_drop.png``) shows why it stays
over 2%: the sign-off draws each partition's current at the centre of each
of its M6 pin straps, and 66 to 88% of a tile's drop lies in the M6 between
the nearest M7 strap and that centre node.

.. code-block:: text

   VDD:   u_tile2     16.12 mV  2.30%  u_tile2 (193.698, 49.497)
   VDD:   M6  3.94 mA from x  -2.178 to  +0.000 um of centre, y 95.397, 2.87 ohm, 11.31 mV
   VDD:   top          1.91 mV  0.27%  clkbuf_trunk_1 (14.580, 102.870)

With each partition's current spread over its pin straps at a 2.7 um pitch
(``make ir-spread``), the same grid and the same power drop 0.33% on VDD and
0.22% on VSS, and its lumped control reproduces the sign-off's 2.30% and
2.01%. The item is listed as a fault of the tool's model, with the spread
check standing in.

Flat timing
-----------

The flat timing now counts the port budgets from the top's own registers, as
the top's sign-off does: with the partitions flat, their registers had joined
the mean arrival and moved the reference about 60 ps earlier, which showed
the epoch tick input missing hold by 1.3 ps in shift mode at SS.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Boundaries over 30 ps
   * - func SS
     - +0.5 ps
     - +13.7 ps
     - u_frontend, 31.8 ps
   * - func FF
     - +137.0 ps
     - +7.6 ps
     - none
   * - shift SS
     - +4,254 ps
     - +13.7 ps
     - u_frontend, 31.8 ps
   * - shift FF
     - +4,472 ps
     - +8.6 ps
     - none

The tiles' boundaries read 23.4 to 27.4 ps at SS (top-route-2: 39 to 86). The
front end's boundary includes the tiles' input registers, which its row bus
feeds, and its extremes are ``u_tile0/address3[4]`` (402.5 ps) and
``u_core_registers.cfg_wdata[7]`` (434.3 ps). The partitions' branches are
padded in BUFx4 stages of about 26 ps that stop within 8 ps of the target, so
the tiles' registers sit about 5 ps ahead of the top's, and a finer last
stage is the next change.

Scan shift passes on all five chains (3,753, 3,753, 3,753, 3,742 and 82
flops), and the final floorplan, utilization and SLVT checks pass.
