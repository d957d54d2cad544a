top-route-7
===========

This run takes three fixes into the top from top-route-6 and an IR
experiment on top-route-4's database. It starts from the power grid.

- The top's M7 straps run at 2.7 um, half the partitions' M6 pitch. The
  sign-off draws each partition's current at the centre of each M6 pin strap,
  and at 5.4 um most of the 2.30% drop lay in the M6 between that node and the
  nearest M7 strap. With the grid rebuilt at 2.7 um on top-route-4's placed
  and routed database, the sign-off's ir check read 1.47% on VDD and 1.11% on
  VSS.
- The top's register tree is fed from the trunk's second stage, at the west
  end of the central channel, instead of from the clock pin. Its path then
  carries trunk stages and 100 um of wire back to the root, as the partitions'
  branches do. Padded in cells alone, it had sped up from SS to FF by 11 to
  31 ps more than the partitions' branches (flat timing of top-route-4).
- The tree stage repairs slew and load with margins of 30% and 40%, up from
  10% and 20%, and its hold repair may insert buffers up to 40% of the
  instances.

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
     - the same placement as top-route-6
   * - clock tree
     - +12.6 ps
     - +11.7 ps
     - register tree padded by 4 stages (was 7); every partition within 7.7 ps
       of the top's registers at SS and FF (estimate; top-route-6: 23.5 ps)
   * - global route
     - +7.2 ps
     - +12.0 ps
     - no overflow, 16.4% of the resources used
   * - detailed route
     - +10.5 ps
     - +8.9 ps
     - 5,453, 654, 379, 15, 0 markers in 1 h 39 min at 12 threads
   * - final
     - +10.5 ps
     - +8.9 ps
     - shift hold +12.1 ps; the swap ECO found no setup or hold miss

.. code-block:: text

   pin          corner     pin_ps  inside_ps register_ps     top_ps
   u_frontend   slow        285.9      158.1      444.0      436.3
   u_frontend   fast        166.9       95.9      262.8      262.4
   u_tile2      slow        262.8      169.3      432.1      436.3
   u_tile2      fast        161.5      103.9      265.4      262.4
   u_tile3      slow        260.6      169.3      429.9      436.3
   u_tile3      fast        164.5      103.9      268.4      262.4

Flat timing
-----------

Every boundary is now within 30 ps at both corners, and no cell is over its
slew or load limit anywhere in the hierarchy.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Spread SS
     - Spread FF
   * - ``u_frontend``
     - 28.4 ps
     - 22.4 ps
   * - ``u_tile0``
     - 19.1 ps
     - 14.1 ps
   * - ``u_tile1``
     - 23.6 ps
     - 17.1 ps
   * - ``u_tile2``
     - 18.2 ps
     - 17.1 ps
   * - ``u_tile3``
     - 22.2 ps
     - 19.8 ps

Setup is +0.5 ps in func at SS and +4,259 ps in shift; hold is +7.7 ps in
func and +8.6 ps in shift at FF, and +23.0 ps and +30.0 ps at SS.

Pins over the views' limits
---------------------------

The larger margins did not bound the runs that cross a tile. Five tile inputs
ended over 160 ps, each on a BUFx10 beside ``u_tile2``'s pins that drives
``u_tile3``'s pin 96 um away, over ``u_tile2``, where no row can take a
buffer, and one front-end output carried 10.28 fF at FF in the sign-off's
extraction (under 10 fF in the flow's own):

.. code-block:: text

   u_tile3/upd_length[9]                 160.00  174.56  -14.56 (VIOLATED)
   u_tile3/upd_length[10]                160.00  174.02  -14.02 (VIOLATED)
   u_tile2/upd_class[3]                  160.00  173.61  -13.61 (VIOLATED)

A routed ECO stage was tried on this database. It put a BUFx4 beside each
partition pin within 5% of its view's limit, just outside the partition's
nearest edge (10 pins, six tile inputs and four front-end outputs), and
legalized the new cells with every other cell locked, which moved them by
1.7 um at most. Its routing failed: in a fresh session ``global_route
-start_incremental`` and ``-end_incremental`` printed nothing, so the nets had
no guides, and the detailed router's first pass stood at 342,841 markers at 70%
after 25 minutes. The run was stopped and the stage taken out of the flow.
The buffers belong in the tree stage instead, before global routing, where
the flow's own routing takes them: the next run places the last buffer of
each partition input that comes from far away, and the first buffer of each
partition output, beside the pin.

Sign-off
--------

``signoff run signoff/aca_top.toml -j 8 --record`` on this run's final
database, with the pending list of commit 5e3b31b:

.. code-block:: text

   FAIL  electrical   3 of 13 items passed, 87 s
           fail capacitance/func/FF: 1 pins over; worst u_frontend/upd_length[11] 10.28 fF (at most 10)
           fail slew/func/SS: 5 pins over; worst u_tile3/upd_length[9] 0.1746 ns (at most 0.16), u_tile3/upd_length[10] 0.174 ns (at most 0.16)
   PASS  slack        36 of 36 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 296 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  lvs          7 of 7 items passed, 998 s
   PASS  drc          3 of 3 items passed, 3124 s
   SIGNOFF FAIL aca_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ir items, open as ``tool:`` rows since top-route-4, pass on the denser M7
(1.47% and 1.11%), and their rows are removed. The run took 55 minutes beside
the B0 top's routing, 3,124 s of it in drc.
