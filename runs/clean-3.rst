clean-3
=======

This run rebuilds both revisions after the front end's scan inputs took the
top's 0 ps minimum input delay: one ``make signoff SIGNOFF_RECORD=--record``
from an empty ``build/`` in a fresh clone at commit bc298d1, with an empty
HOME and the lock beside the clone. The command was

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... \
     make signoff SIGNOFF_RECORD=--record

It started at 02:28:26 on 2026-12-30. Commit bc298d1 differs from clean-2's
4df69ff in:

- the front end's ``scan_in`` minimum input delay, 0 ps in both modes (it was
  20 ps), with port budget rows to match in both revisions' front-end sign-off
  configurations;
- the locked testbench, whose workload run measures the sweep with one idle
  slot in every 21 from the tick;
- B0's swap ECO with its 2 ps margin (``eco/b0/68``);
- the thread slots (a stage may pass earlier ones that don't fit, for up to
  30 minutes) and each top's router at 7 threads instead of 12, so that both
  revisions' routers run side by side.

No ECO or metal-change script in the tree is specific to the earlier layouts,
so none is left out of this run.

Timeline
--------

From ``build/release.log`` and the stage databases' times, as far as the run
had got when this record was written:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - A0 front end to its final database
     - 02:29
     - 03:22
   * - A0 tile to its final database
     - 02:29
     - 03:39
   * - A0 views, top floorplan
     - 03:42
     - 03:45
   * - A0 partitions' sign-off runs
     - 03:45
     - 04:27 (front end), 04:54 (tile)
   * - A0 top, floorplan to global route
     - 03:45
     - 04:06
   * - A0 top, detailed routing at 7 threads
     - 04:07
     - still running (passes 5,717, 608, 387, 16, 7, 4)
   * - B0 tile to its final database and views
     - 02:29
     - 04:49
   * - B0 front end to its final database and views
     - 02:29
     - 05:10
   * - B0 tile's sign-off run
     - 04:49
     - 07:10, ``SIGNOFF PASS``
   * - B0 front end's sign-off run
     - 05:10
     - fails slack (below)
   * - B0 top, floorplan to global route
     - 05:10
     - 05:34
   * - B0 top, detailed routing at 7 threads
     - 05:35
     - still running (first pass 6,441)

Scheduling
----------

Both tops' routers ran side by side from 05:35, as the 7-thread count
intends. The slot counts were still steered by hand, in the same way as in
clean-2: a process's count in the slot folder was changed, never a stage's
thread count. A 1-thread placeholder held a negative count from 02:41 (-8,
then -16, -8, -12, -4, -6, -10), because an 8-thread placement or final
report keeps one to three cores busy, so two of them, or a router beside
them, fit in the machine while their 16 slots do not. A CI measurement ran
beside the run from 02:30 to 03:30 under an 8-slot gate; its count was set
to 2 at 03:21, when its own stages had stalled. The load stayed between 10
and 17 on the 15 cores.

Revision A0
-----------

The A0 tile equals clean-2's byte for byte (``scripts/compare_builds.py
--against runs/clean-2-a0.sha256``: odb, DEF, netlist, SPEF and GDS equal).
Its sign-off passes with release 1.0's slacks; its power reads 83.50 mW
(83.41 in 1.0), because the bench's workload, which gives the activity, is
the new one.

The A0 front end's shift-mode hold repair after the tree stage met four
chain heads within the margin once the scan inputs took 0 ps:

.. code-block:: text

   shift    fast   hold          1.4        0.0
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   1.420 |   0.000 | u_report.output_data[0][46]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 8 hold buffers.

Its final database holds 14 hold buffers on paths from the scan inputs
(``make area-aca_frontend``). Its sign-off passes, with the scan chain heads
now the worst hold paths:

.. code-block:: text

   hold/func/FF pass 0.001593 ns (at least 0), scan_in[2] to u_report.output_data[0][34]$_DFFE_PP_/SI
   figures: ... cell_area_um2=2203 wire_length_um=92333 power_mw=37.656 ... setup_slack_ns=0.001363 hold_slack_ns=0.001593
   SIGNOFF PASS aca_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: A0 front end, release 1.0 and clean-3
   :header-rows: 1

   * - Figure
     - 1.0
     - clean-3
   * - setup at SS
     - +0.28 ps
     - +1.36 ps
   * - hold at FF
     - +7.19 ps
     - +1.59 ps, at a scan chain head
   * - cell area
     - 2,204.2 um2
     - 2,203.0 um2
   * - power
     - 37.54 mW
     - 37.66 mW

Both workload figures read 5,402 cycles (``bench_sweep_cycles``), the sweep
run with one idle slot in every 21 from the tick and ``m_axis_tready`` high.
1.0's front-end layout was not signed off again on the new budgets, so the
hold miss that the old budget hid there was not measured.

Revision B0
-----------

The B0 front end's sign-off fails its slack check on hold alone:

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 197 s
           fail hold/func/FF: -0.004579 ns (at least 0), scan_in[0] to u_report.output_data[1][45]$_DFFE_PP_/SI; 3 of 5433 endpoints miss, by 0.01266 ns in all
           fail hold/shift/FF: -0.004579 ns (at least 0), scan_in[0] to u_report.output_data[1][45]$_DFFE_PP_/SI; 3 of 5433 endpoints miss, by 0.01266 ns in all

The three misses are chain heads behind ``scan_in[0]``, ``[3]`` and ``[1]``.
The input arrives at the mean clock arrival (97.9 ps at FF) and passes three
hold buffers (28 ps), while the head's leaf ``clkbuf_leaf_96`` clocks it at
118.4 ps, 20 ps after the mean. The tree stage had repaired these heads to
its 12 ps margin (9 endpoints, 9 buffers) on placement parasitics, so
routing took 16 to 18 ps from them. The flow's final report reads the same
misses (-4.7 ps func, -6.0 ps shift at FF), so the flow knew of them and had
no step that mends hold after routing. Setup passes (``eco/b0/68`` is in this
run), so the clean-2 miss is gone.

The B0 tile passes, 29 checks, with its utilization in A0's core still the
listed miss (53.81% against 55%, ``b0-utilization``):

.. code-block:: text

   setup/func/SS 0.002837 ns (at least 0), upd_class[0] to class3[0]$_DFF_P_/D
   hold/func/FF 0.01072 ns (at least 0), u_weight_table.g_class[4].packets_value[3]$_DFF_P_/QN to u_weight_table.g_class[7].packets_value[3]$_DFF_P_/SI
   figures: ... cell_area_um2=2385.5 ... power_mw=83.578 ... utilisation_pct=58.14

B0 tile against b0-tile-2 (1.0's B0 tile sign-off figures in
``runs/signoff.csv`` before this run): cell area 2,385.5 um2 (2,451.1),
setup +2.8 ps (+4.2), hold +10.7 ps (+7.4), power 83.58 mW (83.50).

Hold ECO on a copy of the B0 front end
--------------------------------------

The routed hold ECO (``flow/hold_eco.tcl`` and ``flow/hold_eco_apply.tcl``,
committed after this run began) was tried on a copy of this run's B0 front
end after its swap ECO (``5_3_eco.odb``), with the B0 tree's flow files. Its
plans read the flow's final figures again and ask for one buffer at each
head in func and two in shift:

.. code-block:: text

   func:  hold_eco: u_report.output_data[1][45]$_DFFE_PP_/SI -4.7 ps, 1 buffers
   shift: hold_eco: u_report.output_data[1][45]$_DFFE_PP_/SI -6.0 ps, 2 buffers
   shift: hold_eco: u_report.output_data[1][50]$_DFFE_PP_/SI -5.6 ps, 2 buffers
   shift: hold_eco: u_report.output_data[0][37]$_DFFE_PP_/SI -5.4 ps, 2 buffers

The first version of the plan multiplied the slack by 1e12, because
``get_property`` already gives it in ps; the plan now takes it as given.
The apply inserted six buffers. Its incremental detailed route took four
passes (274, 258, 264 and 0 markers; 4 threads beside both tops' routers,
done at 07:49), where the stage was expected to touch only the buffers'
nets; the markers' kinds were not read. The copy's final stage and a
sign-off run on it were not run before this record was written, so the ECO
is not yet shown to mend the miss.

At 08:15 the A0 top's detailed routing had ended with no marker after 8
passes (5,717, 608, 387, 16, 7, 4, 3, 3, 0) and its later stages were
running; the B0 top was in its second routing pass. Neither top's sign-off
ran in this record.
