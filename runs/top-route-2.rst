top-route-2: the top at placement density 0.45
==============================================

The top was placed again with a density target of 0.45 instead of 0.60
(commit a15469f), at THREADS=8, on the same partition views as top-route-1.
The top's cells now spread over the whole top logic region and into the west
end of the central channel (``runs/aca_top.png``).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-1 setup SS (ps)
     - top-route-2 setup SS (ps)
     - top-route-2 hold FF (ps)
   * - placed
     - +23.9
     - +19.1
     -
   * - tree
     - +9.1
     - +11.3
     - +11.8
   * - global route
     - -2.8
     - +7.2
     - +2.8

Global routing ended with no overflow (17.4% of the derated resources used,
M3 the fullest at 26.0%). The first detailed-routing pass left 6,526
violations, as many as top-route-1 (6,463), so the spread of the cells did not
change the router's work.

Detailed routing
----------------

The stage was run again from the same global route at 14 threads, alone on
the machine, and ended clean after seven passes in 1 h 38 min:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 6,526
     - 783
     - 511
     - 30
     - 5
     - 5
     - 0
   * - Minutes
     - 15
     - 25
     - 18
     - 11
     - 8
     - 4
     - 17

A separate run of the first pass alone wrote its markers. Of the 6,526, 5,112
lie in the top logic region and 1,150 in the central channel, 136 at the front
end's south pin field and 88 in the seam. In the top logic they are spread
evenly (130 to 240 in each 10 um square), mostly M2 end-of-line keep-out and
M3 spacing between signal wires, and 1.4 times denser in the columns under the
M7 strap pairs than between them. The last five markers, in pass 5, were M3
spacing between VSS and a signal net beside those columns.

The top's grid joins its M2 rails to the M7 straps through stacked vias of the
strap's width (0.544 um), so that every crossing leaves pads on M3 to M6. The
router read 63,106 V2 and 42,011 V3 shapes, against 10,776 and 7,184 in the
tile, whose grid steps up through narrow M5 straps. This is the likely cause
of the slow passes. A top grid with an intermediate strap layer over its own
rows has not been tried, since it reruns the top from the power grid.

.. code-block:: text

   [INFO DRT-0033] V2 shape region query size = 63106.
   [INFO DRT-0033] V3 shape region query size = 42011.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 40728 um^2 61% utilization.

Signal wire length is 172,740 um (M3 57,623 um, M4 46,702 um, M7 1,422 um).

Routed ECO
----------

The first ECO plan read the shift SDC before the functional one, and the
exceptions of the first stayed in force, so it timed func at -4,894 ps and
swapped nine cells on paths that met. It also took the first path group that
the timer returned, not the worst one. The plan now times func alone, takes
the worst path of any group, and swaps the drivers of nets over the slew limit
to SLVT. On the same routed database it swapped 24 cells (the export read
pointer's fan-out to ``m_axis_tdata[16]``, ``skid_data[7]`` and the driver
``capture_data[49]``, whose scan link had 347 ps of slew against 320). The
partitions' plans came out as before, so their final databases did not change.

.. list-table::
   :header-rows: 1

   * - Top, func
     - before the ECO
     - after
   * - setup SS (ps)
     - -7.1 (3 endpoints)
     - +12.4
   * - hold FF (ps)
     - -7.8
     - -7.8
   * - pins over the slew limit
     - 3
     - 0

Sign-off
--------

``signoff run signoff/aca_top.toml`` on the ECO's final database (commit
5dfabc5) fails on slack, clocks, ir and drc, and passes its 25 other checks,
among them lvs, routing, electrical, crossings, equiv, gatesim, bench,
coverage, mutants and power (375 mW). Its figures are in ``runs/signoff.csv``.
All three failures of slack and clocks come from one leaf of the register
tree. ``clkbuf_leaf_27_core_clk_regs`` drives the epoch tick register and
twenty export capture registers that the placer put 90 to 140 um east of the
top logic, beside the sweep-data pins of ``u_tile2`` and ``u_tile3``. Its
parent stands at x = 50 um and reaches it over 45.7 fF, so the leaf takes
107 ps at SS:

.. code-block:: text

   fail hold/func/FF: -0.007754 ns, u_export.g_entry[45].beat[48]$_DFF_P_/QN to u_export.capture_data[61]$_DFF_P_/SI
   fail removal/shift/FF: -9.7e-05 ns, core_rst_n to u_reset_control.u_core_reset_sync.second_stage$_DFF_PN0_/RESETN
   fail port_skew/func/SS/core_clk: 0.058634 ns (at most 0.04), u_epoch_control.tick_pin$_DFF_P_/CLK at 0.4923, mean 0.4337

The removal miss is separate: the func SDC removes the hold check from the
reset ports, and the shift SDC does not. The static IR drop reads 5.87% on VDD
and 5.50% on VSS against 2%. Each partition's power is drawn at one node near
its centre (41.1 mV at ``u_tile3``), and the worst of the top's own cells reads
19.1 mV (2.7%) in the central channel above ``u_tile1``. How much of this is
the one-node model and how much the top grid over the partitions is not yet
known.

The deck found 17,483 markers of one rule, V6 spacing, in the power grid's via
arrays: 90% under the M7 strap pairs, in the stacked vias from the M2 rails,
which have no cut pitch of their own, and the rest in the seam and the
channels beside the partitions.

.. code-block:: text

   fail rule/V6.S.1-2-3: 17483 of 'Min. spacing between V6 : 45nm' at (56.65, 102.33) in aca_top

Flat timing of the final netlists (``make flat-timing``) agrees on setup
(+0.5 ps func SS) and finds the same hold miss, with two more from
``u_tile3``'s sweep buffer into the late capture registers (-3.4 and -1.3 ps at
FF). The clock at the port registers of each boundary spreads over 39 to
86 ps at SS, against 30. The scan shift simulation passes on all five chains
of the top (3,753, 3,753, 3,753, 3,742 and 82 cells, with the partitions'
flops counted in).

Next run
--------

These fixes need the top rebuilt from its floorplan, because the SDCs and the
grid are inputs of every stage:

- a branch of the register tree of its own for the registers east of the top
  logic, balanced to the mean arrival, or the export capture registers held
  in the top logic region;
- the reset ports' hold and removal check removed in the shift SDC as in func,
  since the tester holds both resets inactive while it shifts;
- a top grid that steps up to M7 through narrow M5 straps over its own rows,
  which should shorten detailed routing, with a cut pitch on every join to
  M7 for the V6 rule, and more M6 to M7 cuts over the partitions, for the
  drop.
