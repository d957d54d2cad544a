clean-1
=======

This is the first ``make signoff`` to run through from an empty ``build/``
in a fresh clone. Both revisions are rebuilt at every level and every sign-off
run and own check is made. The command was

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
     make signoff SIGNOFF_RECORD=--record

The clone started empty at commit 877be8f and was stopped twice, at commits
73bdcda and 5c32a3e. Those commits change only how ``make signoff`` shares its
jobs, and the README. Each restart resumed from the stage digests. These are
taken over the content of each stage's inputs, so every stage that had
finished was kept, and every stage that had not was run again at 5c32a3e.
That covers the tops' detailed routing onward and every sign-off run and own
check. The last start began at 10:22. The two tops' detailed routing ran side by
side at 12 threads each, next to the partitions' sign-off runs, and took
3 h 0 min (A0) and 3 h 55 min (B0).

Rebuilt databases
-----------------

Revision A0 rebuilds its signed-off databases exactly. For every level,
``6_final.odb``, ``6_final.def`` and ``6_final.v`` compare equal byte for byte
with those of tile-route-3, frontend-route-2 and top-route-8. The SPEF differs
only in its date line. The GDS differs only in the date fields of its library
and structure records, which were zeroed before comparing. The A0 top's
detailed routing repeated top-route-8's passes (5,463, 675, 384, 20, 7, 7 and
0 markers), and so did the swap ECO (the same 11 cells).

The B0 tile repeats b0-tile-1 the same way. The B0 front end does not repeat
b0-frontend-1, because since commit 877be8f its tree stage moves registers off
the tree's branch nets. It moved one register,
``u_report.output_data[0][43]``, which b0-frontend-1 had clocked 39 ps early.
The B0 top reads the front end's new views and was rebuilt from synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Detailed routing
     - Notes
   * - B0 front end
     - +0.2 ps
     - +9.0 ps
     - 4,333, 622, 421, 38, 2, 1, 1, 0 markers in 1 h 23 min at 8 threads
     - the tree stage reads -1.0 ps and global routing -2.8 ps; routed
       -0.0 ps, and the swap ECO took 15 cells to SLVT
   * - B0 top
     - +7.5 ps
     - +7.2 ps
     - 7,724, 1,374, 942, 13, 1, 1, 0 markers in 3 h 55 min at 12 threads
     - every partition within 7.4 ps of the top's registers at the tree stage
       (estimate); no overflow in global routing, 24.4% of the resources used;
       routed -28.3 ps, and the swap ECO took 48 cells to SLVT

Sign-off runs
-------------

Every run below was made in the clone on clean-1's build. The make's runs
carry ``--record``. The ``--release`` runs were started by hand beside them,
each with its own ``--out``. The tile's make run began before a lock was in
reach of the clone, so its lock check reads N/A, and the release runs compare
the lock.

.. code-block:: text

   SIGNOFF PASS aca_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aca_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aca_tile-b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aca_frontend-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aca_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release)
   SIGNOFF PASS aca_frontend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS aca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (--release)
   SIGNOFF PASS aca_tile-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults             (--release)
   SIGNOFF PASS aca_frontend-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults         (--release)

The make's run of the A0 top passes too, and that of the B0 top fails on one
check:

.. code-block:: text

   SIGNOFF PASS aca_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       14 of 16 items passed, 5141 s
           fail slew/func/TT: 184.43 ps (at most 60), u_export.g_entry[38].beat[17]$_DFF_P_/CLK; 24 of 3986 pins over
           fail slew/shift/TT: 184.43 ps (at most 60), u_export.g_entry[38].beat[17]$_DFF_P_/CLK; 24 of 3986 pins over

The failing pins are on one leaf of the gated clock of ``u_export.g_entry[38]``.
Its BUFx12 stands at (39, 86) um, beside most of its registers, and the
placement put ``beat[17]`` at (1, 156) um and ``beat[21]`` at (18, 107) um.
The leaf carries 32.1 fF of wire. b0-top-2 passed this check on its own
placement. The tree stage left it on that leaf, and the flow sets no slew limit
on clock nets, so no stage reported it. The B0 top's
release run was stopped once this was known, since it reads the same
database.

The A0 top's release run reads setup +15.1 ps at SS, hold +9.2 ps at FF,
port skew 10.3 ps and IR 1.47%, as top-route-8 did. The recorded figures of
the partitions equal the earlier rows of ``runs/signoff.csv`` except power,
which the workload's simulation gives 0.1 to 0.4% lower (tile 83.41 mW
against 83.50, front end 37.54 against 37.70).

The B0 front end's run reads setup +0.3 ps at SS and hold +9.0 ps at FF, and
the B0 tile's +4.2 ps and +7.4 ps, as b0-tile-1 did.

The B0 utilization step beside the partitions' runs reads:

.. code-block:: text

   b0_utilization: aca_tile 53.81%, target 55.0% +/- 0.5 points
   b0_utilization: aca_frontend 55.33%, target 55.0% +/- 0.5 points

Flat timing
-----------

``make own-checks`` on the A0 build passes. Its flat timing repeats
top-route-8's figures in every session:

.. code-block:: text

   flat: func SS setup 0.5 ps (tns 0.0) hold 23.0 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations
   flat: func FF setup 139.9 ps (tns 0.0) hold 7.7 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations
   flat: shift SS setup 4256.8 ps (tns 0.0) hold 30.0 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations
   flat: shift FF setup 4469.8 ps (tns 0.0) hold 8.6 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations

The same script on the B0 build, in func mode, fails on the boundary spread:

.. code-block:: text

   flat: func SS setup 2.3 ps (tns 0.0) hold 23.1 ps (tns 0.0), 2 boundaries over 30 ps, 0 limit violations
   flat: func FF setup 140.6 ps (tns 0.0) hold 5.7 ps (tns 0.0), 1 boundaries over 30 ps, 0 limit violations

.. list-table::
   :header-rows: 1

   * - Boundary
     - b0-top-2, SS / FF
     - clean-1, SS / FF
   * - ``u_frontend``
     - 48.2 / 32.2 ps
     - 57.9 / 38.1 ps
   * - ``u_tile0``
     - 36.6 / 25.7 ps
     - 25.8 / 17.0 ps
   * - ``u_tile1``
     - 37.0 / 32.8 ps
     - 26.0 / 21.3 ps
   * - ``u_tile2``
     - 25.7 / 23.9 ps
     - 25.7 / 20.4 ps
   * - ``u_tile3``
     - 31.7 / 23.9 ps
     - 30.2 / 21.7 ps

The moved front-end register took away the tiles' worst registers, and every
tile is within 30 ps at FF. The front end's boundary got worse for another
reason. Its latest register is now ``u_export.skid_data[27]`` in the top, on
the leaf ``clknet_leaf_27_core_clk_regs``. That BUFx8 drives 21 loads on
28.5 fF with a 56.6 ps slew, against 16.6 fF and 35.4 ps on the leaf of
``u_export.m_axis_tdata`` beside it. In the top's own timing at SS the
registers of that leaf arrive at 495.7 to 503.7 ps, and those of
``u_export.capture_data`` at 470.3 to 470.9 ps:

.. code-block:: text

   21   28.5   56.6   58.0  486.3 ^ clkbuf_leaf_27_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
               74.5   17.4  503.7 ^ u_export.skid_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The top's tree stage balances each partition's branch against the mean of the
top's registers, and nothing in it bounds how far one of the top's own leaves
lies from that mean, so this leaf was left as built. A trial of the tree stage alone, on scratch copies of this run's B0
placement, compared the register tree's clustering bounds (20 sinks within
40 um, as committed) with tighter ones. Its figures are the top's ungated
registers at the tree stage, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clustering
     - Spread SS / FF
     - ``skid_data[27]`` from the mean, SS
     - Setup SS after the stage
   * - 20 sinks, 40 um (committed)
     - 25.5 / 18.1 ps
     - +16.3 ps
     - +3.6 ps
   * - 20 sinks, 20 um
     - 17.3 / 12.3 ps
     - +10.8 ps
     - +10.1 ps
   * - 12 sinks, 40 um
     - 23.7 / 17.0 ps
     - +11.5 ps
     - +10.5 ps
   * - 12 sinks, 20 um
     - 21.4 / 16.1 ps
     - +13.3 ps
     - +2.2 ps

A 20 um diameter narrows the top's own spread by a third at the tree stage.
The routed leaf of ``skid_data`` came out later than this estimate had it,
so the trial does not show that the flat boundary would close. It needs a B0
top rebuilt from the tree stage on with that bound, about four hours of
routing beside other runs, and that build was not made. The change was not
committed, so that the committed B0 scripts still build what this run
built.

Checks not made or not met
--------------------------

- The B0 top fails its sign-off on clock slew (``clocks``), so B0 is not
  signed off from this run and release 1.0 is not named.
- The B0 flat timing fails on the boundary spread (row ``b0-flat-timing``).
- The B0 tile fills 53.81% of A0's core against 55% (row
  ``b0-utilization``). The utilization script fails only above the band and
  prints the shortfall below it.
- The B0 flat timing was run by hand in func mode only, at SS and FF, ahead of
  the make's own checks of B0.
- The A0 own checks were run with ``make own-checks`` beside the make, reading
  the IR tables of the A0 top's release run, ahead of the make's own pass.
- ``make b0-own-checks``, run by hand on the same build once the B0 top's
  sign-off had written its IR tables, passes four-state, the scan shift of
  13 chains (tile chains 658, 658, 658 and 655), IR spread (0.43% on VDD,
  0.39% on VSS) and the self-tests. It fails the flat timing in all four
  sessions on the boundaries, and the final check of the B0 front end, whose
  routed cells and SRAMs fill 67.3% of the core against the flow's bound of
  62% (``FAIL utilization 67.3% over 62%``). The B0 tile reads 59.0% and the
  B0 top passes.
- When this record was written, the make's own pass over the own checks of
  both revisions had not run, since it follows the B0 top's sign-off run.
