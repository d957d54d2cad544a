top-route-6
===========

This run bounds what the top does at the partitions' pins, and balances the
partitions' clock branches on the mean arrival at their registers rather
than on their latest register. It starts from the placement, since the
floorplan, grid and scan stages came out the same as top-route-4's.

Cause
-----

The partitions' timing views had no limits on their pins, so neither the
top's repair nor its sign-off saw anything wrong with a pin driven over a
long wire. The flat timing, which now also checks slew and load across the
hierarchy, found 103 cells inside the partitions over the kit's 320 ps on
top-route-4's database, at the first cell behind a pin:

.. code-block:: text

   u_tile3/hold3006/A                    320.00  623.36 -303.36 (VIOLATED)
   u_tile3/input2086/A                   320.00  544.97 -224.97 (VIOLATED)
   u_frontend/input1422/A                320.00  486.16 -166.16 (VIOLATED)
   flat: func SS setup 0.5 ps (tns 0.0) hold 13.7 ps (tns 0.0), 1 boundaries over 30 ps, 103 limit violations

The row buses ran unbuffered from the front end to the four tiles, up to
240 um, and the tiles' return buses back. The two slew misses at the top's
own cells in top-route-4 were the same fault seen from the other side: a
tile output driving 146 um to the first buffer.

The tree stage also balanced each partition on the view's
``max_clock_tree_path``, its latest register, which is 17 ps after the mean
of the tile's registers. The partitions' port budgets count from the mean,
and in the flat timing every partition's registers came 11 to 16 ps ahead of
the top's at SS.

Fix
---

- ``flow/abstract.tcl`` writes a ``max_transition`` of 160 ps on every input
  and a ``max_capacitance`` of 10 fF on every output of each view, and a
  ``.clock`` file with the mean clock arrival at the level's registers for
  each corner, measured with the 30 ps transition that the top's tap gives
  at the pin (tile 169.3 ps at SS, against 161.2 ps with an ideal edge and
  188.5 ps for the latest register).
- ``flow/cts_top.tcl`` pads the register tree first, then gives each
  partition the number of delay stages and the tap size that put its mean
  nearest the top's registers, judged at the worse of SS and FF, and repairs
  slew and load with margins of 10% and 20%.

Placement repair then buffered 419 nets with 1,178 buffers in its first
pass, and the global routes had no slew or load miss.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - placement
     - +54.4 ps
     - +19.1 ps
     - ideal clocks
   * - clock tree
     - +12.9 ps
     - +11.7 ps
     - partitions 1.4 to 15.3 ps ahead of the top's registers at SS, 5.6 to
       23.5 ps behind at FF (estimate)
   * - global route
     - +8.2 ps
     - +12.0 ps
     - no overflow, no slew or load miss on the global routes
   * - detailed route
     - -20.7 ps
     - +8.4 ps
     - 5,587, 683, 413, 11, 2, 2, 0 markers, 1 h 48 min at 12 threads beside
       the B0 front end's routing
   * - swap ECO, final
     - +16.0 ps
     - +8.4 ps
     - 15 cells to SLVT; shift hold +9.2 ps

The routed wires were longer than the estimates. Two tile inputs ended over
the view's 160 ps and one tile output over its 10 fF:

.. code-block:: text

   u_tile3/upd_length[6]                 160.00  173.14  -13.14 (VIOLATED)
   u_tile3/upd_length[11]                160.00  161.62   -1.62 (VIOLATED)
   u_tile2/ret_packets[9]                 10.00   11.33   -1.33 (VIOLATED)

Both inputs hang on a BUFx10 at x = 149 um that drives u_tile2's pin beside
it and u_tile3's 96 um away, on 28 to 30 fF of wire.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Limit violations
     - Boundaries over 30 ps
   * - func SS
     - +0.5 ps
     - +16.7 ps
     - 0
     - all five, 30.5 to 41.6 ps
   * - func FF
     - +150.6 ps
     - +7.6 ps
     - 0
     - none
   * - shift SS
     - +4,257 ps
     - +16.8 ps
     - 0
     - all five
   * - shift FF
     - +4,471 ps
     - +8.6 ps
     - 0
     - none

The slew and load inside the partitions are fixed. The boundary spread at SS
is worse than top-route-4's 31.8 ps: ``u_tile2``'s registers came about 10 ps
ahead of the others, and a few of the top's own registers on late leaves
(``u_reset_control.frontend_rst_n`` at 415.4 ps and
``u_export.m_axis_tdata[40]`` at 417.0 ps, against a mean of about 396 ps)
set the late end of every boundary. At FF every boundary was within 30 ps.

The tree stage's estimates showed why the balance cannot hold at both
corners: each partition came early at SS and late at FF, by 11 to 31 ps
between the two, because the top's register tree was padded in cells alone,
while the partitions' branches carry the trunk's wire, which does not speed
up from SS to FF. The next run feeds the register tree from the trunk.

Sign-off checks
---------------

``signoff run signoff/aca_top.toml --only electrical,slack,clocks`` on this
database (scripts at commit af0d322, which differ from this run's only in
the tree stage of the next run):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 312 s
   FAIL  electrical   1 of 13 items passed, 106 s
           fail capacitance/func/SS: 1 pins over; worst u_tile2/ret_packets[9] 11.1 fF (at most 10)
           fail slew/func/SS: 2 pins over; worst u_tile3/upd_length[6] 0.1731 ns (at most 0.16), u_tile3/upd_length[11] 0.1616 ns (at most 0.16)

The sign-off now reads the views' pin limits, so it sees the misses at the
partitions' pins that only the flat timing saw before. The next run repairs
with margins of 30% and 40% at the tree stage.

Not run
-------

No full sign-off run was made on this database (drc, lvs, ir, the function
checks), because the next run followed at once.
