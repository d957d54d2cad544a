top-route-5
===========

This run tried to remove the two slew misses of top-route-4 at the tree
stage. It repeats top-route-4 from its placement, with one change in the
top's tree script: after the tree and its padding, ``repair_design
-slew_margin 15 -cap_margin 15`` buffers the nets that are within 15% of the
slew or capacitance limit on the placement estimate.

The repair found 6 nets and inserted 10 buffers. Global routing had no
overflow, setup +6.5 ps at SS and hold +12.0 ps at FF. Detailed routing at 12
threads was clean after five passes (5,606, 652, 478, 12, 0) in 1 h 33 min,
slowed by a layout run of the B0 tile beside it.

The misses moved rather than went away. Bits 14 and 15 of ``u_tile3``'s sweep
data were repaired, but bit 2 now had its first buffer (``place1016``) 148 um
from the tile's pin, and its slew was worse than before:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place1016/A 0.359 ns (at most 0.32)

The repair puts a single buffer in the channel for each of these nets, and
the tile's output drives everything up to it. A margin only changes which
nets fall just under the limit on the estimate. The fix has to bound the wire
that the tile's pin drives, for example with a buffer placed next to each
sweep-data pin of the far tiles.

The run was also worse elsewhere, so it was not carried on:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - setup at SS, final
     - +9.5 ps
     - +5.9 ps
   * - hold at FF, final
     - +9.0 ps
     - +1.1 ps
   * - slew pins over 320 ps at SS
     - 2 (333.5 ps worst)
     - 1 (359.0 ps)
   * - flat, front end's boundary spread at SS
     - 31.8 ps
     - 37.2 ps
   * - flat, worst tile boundary spread at SS
     - 27.4 ps
     - 32.5 ps (``u_tile3``)
   * - flat hold, func FF
     - +7.6 ps
     - +2.1 ps

Its sign-off run was stopped after electrical, slack (36 of 36), clocks,
bench, gatesim, power and ir (2.30% and 2.01%, as before) had reported; drc,
lvs and mutants were not run. The tree script was set back to top-route-4's,
and the build folder holds top-route-4 again.
