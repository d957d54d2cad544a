top-route-8
===========

This run rebuilds the A0 top from the tree stage of commit 4ac0036 on
top-route-7's placement. The one change is the pin buffers: the tree stage
puts a BUFx4 beside every partition pin whose net reaches more than 20 um from
it (705 pins), just outside the partition's nearest edge. In top-route-7 the
repair's last buffer of five tile inputs stood beside ``u_tile2``'s pins and
drove ``u_tile3``'s pin 96 um away over ``u_tile2``, where no row can take a
buffer, and the sign-off read up to 174.6 ps against the views' 160 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - clock tree
     - +12.6 ps
     - +11.7 ps
     - 705 pin buffers; every partition within 6.3 ps of the top's registers
       at SS and FF (estimate); 3,204 hold buffers
   * - global route
     - +7.2 ps
     - +12.0 ps
     - no overflow, 16.4% of the resources used; the same figures as the
       scratch trial on top-route-7's placement
   * - detailed route
     - -34.1 ps
     - +9.2 ps
     - 5,463, 675, 384, 20, 7, 7, 0 markers in 2 h 13 min at 12 threads,
       beside the B0 top's routing
   * - final
     - +14.9 ps
     - +9.2 ps
     - the swap ECO took 11 cells of the export's read-pointer paths to SLVT;
       shift hold +11.6 ps

The routed miss was on the export's read pointer, which fans out through
three BUFx10 to the stream data registers. Its wire came out longer than the
global route had it, and the swap ECO closed it without new routing:

.. code-block:: text

   eco: 11 cells swapped to SLVT
   eco: swapped u_export.read_pointer\[0\]$_SDFFE_PN0P_ from SDFHx1_ASAP7_75t_L
   eco: swapped place2791 from BUFx10_ASAP7_75t_L

Flat timing
-----------

``make flat-timing`` on the final netlists of the three levels passes in
every session. No cell in the hierarchy is over its slew or load limit.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Spread SS
     - Spread FF
   * - ``u_frontend``
     - 25.3 ps
     - 22.8 ps
   * - ``u_tile0``
     - 19.6 ps
     - 14.2 ps
   * - ``u_tile1``
     - 23.5 ps
     - 17.6 ps
   * - ``u_tile2``
     - 17.2 ps
     - 17.9 ps
   * - ``u_tile3``
     - 20.5 ps
     - 20.8 ps

Setup is +0.5 ps in func at SS and +4,256.8 ps in shift; hold is +7.7 ps in
func and +8.6 ps in shift at FF, and +23.0 ps and +30.0 ps at SS. The worst
setup and hold paths lie inside the partitions, as in top-route-7.

Sign-off
--------

``signoff run signoff/aca_top.toml -j 7 --record`` on this run's final
database gives ``SIGNOFF PASS``, the first at the top level:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  lvs          7 of 7 items passed, 903 s
   PASS  drc          3 of 3 items passed, 3070 s
   SIGNOFF PASS aca_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-7
     - top-route-8
   * - Worst slew against the views' 160 ps at a partition input
     - 174.6 ps (``u_tile3/upd_length[9]``), 5 inputs over
     - none over
   * - Worst load against 10 fF at a partition output
     - 10.28 fF (``u_frontend/upd_length[11]``, FF)
     - 6.89 fF (``u_frontend/row0_upd_index[0]``, FF)
   * - Worst slew of the top's own cells against the kit's 320 ps
     - not read
     - 308.5 ps (``place2790/A``, FF)
   * - Setup at SS
     - +10.5 ps
     - +15.1 ps (``m_axis_tready`` to ``u_export.skid_data[21]``)
   * - Hold at FF
     - +8.9 ps
     - +9.2 ps
   * - Port-register skew at SS
     - passes
     - 10.3 ps against 40
   * - Static IR drop, VDD and VSS
     - 1.47%, 1.11%
     - 1.47%, 1.11%

The electrical row that was pending since top-route-6 is removed, because
nothing fails under it. The first attempt of this sign-off stopped on that
stale row and was restarted without it. The run took 51 minutes beside the
B0 top's sign-off, 3,070 s of it in drc. The figures are in
``runs/signoff.csv``.

Scan shift (``make scan-shift``) passes on this run's netlists, 13 chains, and
the A0 hand-off (``make handoff``) was collected from them.
