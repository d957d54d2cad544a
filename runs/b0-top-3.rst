b0-top-3
========

The third layout of the revision B0 top. It was rebuilt from the tree stage
on clean-1's B0 placement by ``make b0-top`` in clean-1's clone, at commit
51f042a. The commit adds one B0 patch to the top's tree stage, against the
clock-slew miss of clean-1's B0 top.

- Leaves are clustered within 20 um in place of 40. On clean-1's placement
  that narrows the spread of the top's ungated registers from 25.5 to
  17.3 ps at SS (18.1 to 12.3 ps at FF) at the tree stage. A tree-stage
  trial of that setting alone on the same placement gave these figures.
- Long wires that the tree builder leaves are split. An export entry's 64
  gated registers lie over the whole register file (39 x 111 um), and the
  builder's H-tree hung sinks up to 118 um from their driver. In clean-1 one
  such leaf was routed mostly on M3 around the file (165 um of M3 and
  60 um of M2 in 304 um) and reached 184 ps of slew at TT against 60 ps.
  Every sink more than 45 um from its driver now goes behind a chain of
  buffers, one stage for each 40 um, the last at the centre of the sinks
  within 20 um of the farthest one. On this placement that put 41 sinks
  behind 72 stages. After the stage no clock net but the trunk and the
  root's delay stage reaches more than 55 um from its driver (before: 118 um).

A variant that splits only beyond 60 um, with a stage each 60 um (10 sinks,
18 stages), read +11.4 ps at SS and +12.0 ps at FF at the tree stage. Once
legalised, its chains still reached 71 um, so the 45 um rule went in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - clock tree
     - +10.2 ps
     - +12.0 ps
     - clean-1: +3.6 and +11.6 ps; the tiles 1.5 to 4.1 ps from the top's
       registers at SS and u_tile3 6.0 ps at FF (estimate)
   * - global route
     - +0.6 ps
     - +12.0 ps
     - no overflow, 24.4% of the resources used; -16.3 ps before the stage's
       repair. The worst path runs from ``u_export.read_pointer`` through the
       48-entry read multiplexer into ``u_export.skid_data``
   * - detailed route
     - -26.7 ps
     - +6.8 ps
     - 7,823, 1,268, 913, 15 and 0 markers in 1 h 37 min at 12 threads
       (clean-1: 7,724 in the first pass)
   * - final
     - +1.7 ps
     - +4.6 ps
     - the swap ECO took 52 cells to SLVT (clean-1: 48); shift hold +8.9 ps

The tree stage and global routing of this commit were first run on a
scratch copy of the same placement at the same thread counts. Its tree
stage database equals the make's byte for byte.

Clock slew
----------

The flow still sets no slew limit on clock nets. Read on the final
database with its SPEF, the worst clock pin at SS is
``clkbuf_0_core_clk/A`` at 85.5 ps, at the end of the root's delay stage
that A0's tree stage places (83 um of wire), and the worst register is in
``u_export.g_entry[44]`` at 72.9 ps. The sign-off judges clock slew at TT.

Flat timing
-----------

``make flat-timing`` in B0's copy of the tree, on this build:

.. code-block:: text

   flat: func SS setup 1.7 ps (tns 0.0) hold 15.3 ps (tns 0.0), 3 boundaries over 30 ps, 0 limit violations
   flat: func FF setup 128.7 ps (tns 0.0) hold 4.6 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations
   flat: shift SS setup 3935.9 ps (tns 0.0) hold 20.6 ps (tns 0.0), 1 boundaries over 30 ps, 0 limit violations
   flat: shift FF setup 4294.4 ps (tns 0.0) hold 5.3 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations

Setup, hold, slew and load pass in every session, and every boundary passes
at FF. At SS three boundaries are over 30 ps in func:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Spread SS (func)
     - Spread FF (func)
     - clean-1 SS / FF
     - Earliest and latest register at SS
   * - ``u_frontend``
     - 46.5 ps
     - 27.2 ps
     - 57.9 / 38.1 ps
     - ``u_tile3/address3[5]`` (outside, 421.1 ps),
       ``u_export.skid_data[12]`` (outside, 467.6 ps)
   * - ``u_tile0``
     - 28.2 ps
     - 16.7 ps
     - 25.8 / 17.0 ps
     - ``u_tile0/address3[5]`` (inside),
       ``u_reset_control.frontend_rst_n`` (outside)
   * - ``u_tile1``
     - 31.5 ps
     - 25.7 ps
     - 26.0 / 21.3 ps
     - ``u_tile1/address3[5]`` (inside), a weight register of ``u_tile2``
       (outside)
   * - ``u_tile2``
     - 25.7 ps
     - 21.4 ps
     - 25.7 / 20.4 ps
     - ``u_tile2/address3[5]`` and a weight register of ``u_tile2``, both
       inside
   * - ``u_tile3``
     - 30.6 ps
     - 22.2 ps
     - 30.2 / 21.7 ps
     - ``u_tile3/address3[5]`` (inside), ``u_export.g_entry[29].beat[2]``
       (outside)

What limits them, read from the same reports:

- The B0 tile's own tree clocks its port registers over 25.6 ps at SS,
  from ``address3[5]`` to the weight table's ``g_class[14].bytes_value[3]``
  (``u_tile2``'s boundary holds only its own registers). That leaves
  4.4 ps for every other register on a tile's boundary. A0's tile has no
  weight table.
- The branches drift against each other in routing. At the tree stage the
  estimate had ``u_tile2`` 3.1 ps ahead of ``u_tile1``; routed, ``u_tile2``'s
  port registers average 5.8 ps after ``u_tile1``'s (437.1 against
  431.3 ps). Both tiles count ``u_tile2``'s weight registers, so ``u_tile1``
  reads 31.5 ps. The tile branches differ in kind: ``u_tile0`` and
  ``u_tile1`` are padded by four BUFx4 stages, ``u_tile3`` by none, so they
  scale differently from SS to FF, and the balance judged at the worse
  corner leaves ``u_tile3`` 4.1 ps early at SS and 6.0 ps late at FF. A
  scratch tree stage that weighs each corner by its room (4.3 ps at SS,
  9 ps at FF) chose the same stages and taps for every branch.
- The front end's boundary spans every tile's input registers and the
  export's registers, because the descriptor fields run from the front end
  to the tiles and its reports into ``u_export``. Its latest register is
  ``u_export.skid_data[12]``, in the south-west corner of the top logic,
  on ``clkbuf_leaf_28_core_clk_regs`` (BUFx8, 21 loads, 21.9 fF, 48.3 ps
  at SS) behind ``clkbuf_2_1__f_core_clk_regs`` (8 loads, 24.7 fF,
  40.5 ps). It is clocked 26.9 ps after the mean of the boundary's outside
  registers (440.7 ps). In clean-1 the latest register, ``skid_data[27]``,
  was 36.9 ps after that mean, so the 20 um clusters narrowed this branch's
  lag and did not remove it.

Sign-off
--------

The make's run with ``--record`` (``make b0-signoff-run-aca_top``):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2043 s
           fail slew/func/TT: 69.021 ps (at most 60), u_export.g_entry[44].beat[14]$_DFF_P_/CLK; 6 of 3986 pins over
           fail slew/shift/TT: 69.021 ps (at most 60), u_export.g_entry[44].beat[14]$_DFF_P_/CLK; 6 of 3986 pins over
   SIGNOFF FAIL aca_top-b0 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

Every other check passes, DRC, LVS, IR, gate-level simulation and slack
among them (setup +1.7 ps, hold +4.6 ps). A ``--release`` run started beside
it on the same database was stopped once ``clocks`` had failed there too.

The 184 ps leaf of clean-1 is gone. The pins over the limit now lie on
``clknet_3_2_0_u_export.g_entry[44].entry_clk``: a BUFx12 at (42, 37) um
drives 13 registers between (32, 4) and (53, 30) um over 80 um of wire, all
of it on M2 to M4 (23 um of M2, 41 um of M3). Every sink lies within 45 um
of the driver (the farthest 42.5 um), so the split rule left it alone. Its slew comes from the wire: the flow's reading at SS is
72.9 ps, 3.9 ps above the sign-off's at TT. On a scratch copy, swapping its
driver and the driver above it to SLVT took it only to 70.4 ps.

Clock ECO on a scratch copy
---------------------------

A routed ECO was tried on a scratch copy of this run's ``5_3_eco.odb``, with
two scripts outside the flow. The first extracted the routed parasitics and
listed every clock net of the tree builder with a pin over 60 ps at SS: this
net alone, with 12 of its 13 sinks over 50 ps. The second gave the net a
copy of its driver, fed from the same input net and placed at the centre of
those 12 sinks, held every other cell in place, destroyed the wires of the
two changed nets, and routed incrementally (global routing with
``-start_incremental`` and ``-end_incremental``, fill, detailed routing).
Placement moved the copy by 0.1 um. The detailed router then assigned
tracks to every net of the design (about 180,000 wires, as in a full
route), and its passes left 559, 544 and 544 markers after 41, 38 and 27
minutes at 8 threads. It was stopped there, since it was not converging.
No database from it was kept, and the flow has no clock ECO stage.

Own checks
----------

``make b0-own-checks`` in the clone on this build: four-state passes, the
scan shift passes on all 13 chains, IR spread passes (0.41% on VDD and 0.38%
on VSS, in the top logic), and every self-test catches its bad input. The
final checks pass at the tile (59.0%) and the top, with SLVT shares of 0.1%
and 0.3%, and fail at the front end (67.3% against the flow's 62%), whose
SLVT share the recipe then does not reach. The flat timing fails at SS as
above.
