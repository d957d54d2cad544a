clean-2
=======

This is the release run of release 1.1: one ``make signoff`` from an empty
``build/`` in a fresh clone at commit 4df69ff, with an empty HOME and the
lock beside the clone, as a new user would run it. The command was

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... \
     make signoff SIGNOFF_RECORD=--record

It started at 02:55:24 on 2026-12-29 and was not stopped or restarted; every
stage ran at 4df69ff. An earlier start of the same kind at commit 2b903f9 on
2026-12-28 ended with its session, and its build was not on this machine
when this one began, so nothing of it is used here.

Commit 4df69ff holds release 1.0's A0 RTL, constraints, scripts and thread
counts, and B0's back-end patches ``eco/b0/64`` to ``67``. Its make graph
gives the tops' stages their thread slots first, then the partitions', then
the sign-off runs and own checks (``scripts/threads.sh``).

Timeline
--------

From ``build/release.log`` and the stage databases' times:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Wall time
   * - A0 front end to its final database
     - 02:56
     - 03:44
     - 0 h 48 min
   * - A0 tile to its final database
     - 02:56
     - 05:08
     - 2 h 12 min (its ECO and router waited 35 min for slots)
   * - B0 front end to its final database
     - 02:56
     - 05:09
     - 2 h 13 min (router 1 h 2 min at 8 threads)
   * - B0 tile to its final database
     - 02:56
     - 05:32
     - 2 h 36 min (router from 04:23 at 4 threads)
   * - A0 views (abstracts, top floorplan)
     - 05:09
     - 05:11
     - 2 min
   * - A0 top, floorplan to global route
     - 05:11
     - 05:24
     - 13 min
   * - A0 top, detailed routing at 12 threads
     - 05:25
     - 07:02
     - 1 h 37 min
   * - A0 top, ECO, final stage and views
     - 07:02
     - 07:40
     - 38 min, of it about 30 min waiting behind the B0 router's turn
   * - A0 partitions' sign-off runs
     - 05:11
     - 06:14 and 06:21
     - about 1 h each
   * - B0 views and top, floorplan to global route
     - 06:12
     - 06:39
     - 27 min
   * - B0 top, waiting for detailed routing's slots
     - 06:39
     - 07:32
     - 53 min
   * - B0 top, detailed routing at 12 threads
     - 07:32
     - not finished
     -
   * - B0 partitions' sign-off runs
     - 06:12
     - not finished
     -
   * - A0 top's sign-off run and A0 own checks
     - 07:40
     - not finished
     -

The session ended while these steps ran, and the build was not on the
machine of the next session, so their results are not known. The run is not
repeated as such: the next clean rebuild, clean-3, is made at a later commit.

Scheduling
----------

A slot stands for a thread that a stage may start, not for a busy core. An
8-thread placement, final report or abstract keeps one to three cores busy
for most of its time, a 12-thread router eight to eleven, and a sign-off run
at three jobs three to six (its DRC runs five KLayout processes at once).
Counted by slots the machine was full for most of the run while its load
was 2 to 4 for long stretches, and two rules of the plan held the run back:

- Within one priority no stage passes an earlier one. From 03:47 the B0
  front end's router (8 slots) ran alone: the A0 front end's final report
  (8) waited at the head of the queue and the A0 tile's ECO (6) and the B0
  tile's router (4) behind it, with seven slots free and a load of 3 to 4.
- Two 12-thread routers never fit together, and each top's router waits for
  every stage that asked before it. After the A0 router ended at 07:02 the
  B0 router waited for the slots of the two B0 sign-off runs, and the A0
  top's ECO (priority 1, asked after the B0 router) waited for the B0
  router: for 30 minutes both tops stood still at a load of 2.

The run was steered by hand in the slot folder. Each change altered the
count that a running stage held in ``/tmp/aca-slots-0/held``, or the order of
the queue, and none altered a stage's thread count, so no result depends on
it. In the order made:

- 04:21: the A0 front end's final report was taken out of the queue until
  the B0 tile's router had its slots (04:23), and then put back.
- 05:28: the A0 top's router was counted as 1 slot, so that the B0
  partitions' final reports and abstracts could start beside it. That also
  let the A0 partitions' sign-off runs in, and the load rose to 19; at 05:31
  the router was counted as 4.
- 06:07 and 06:18: the router was counted as 1 and then -2 slots, so that the
  B0 partitions' last stages and the B0 top's stages up to global routing ran
  beside the three sign-off runs. From 06:33, when the B0 top's global route
  asked, it was counted as 4 again, so that the second router could not
  start beside it (4 + 12 > 15).
- 07:32: the two B0 sign-off runs, at a load of 3.5 in all, were counted as
  0, so that the B0 router started; the router was then counted as 7, so
  that the A0 top's last 8-thread stages ran beside it. At 07:52 the load was
  24 with the A0 top's sign-off run and own checks admitted too, and every
  count went back to its true value.

With these steps the load stayed between 15 and 24 from 05:30 to 06:30 and
from 07:35 on, which oversubscribes the 15 cores, and it fell to 2 from
07:02 to 07:32. The plan of 4df69ff therefore neither keeps the machine busy
nor, steered by hand, keeps the threads within the cores. What limits the
run's length is the two tops' routers, 1 h 37 min and about 1 h 35 min at 12
threads, which can't overlap, after 2 h 13 min to 2 h 36 min of B0
partitions; with every sign-off run after them the make cannot end within
six hours on this machine under the rule that the threads in flight stay
within the cores. A plan that could is not yet written: it needs either the
B0 top's router at a lower thread count beside A0's (B0's counts may
change), or a queue that lets a stage pass the head when the head can't
start.

Revision A0
-----------

Every A0 level was rebuilt. The A0 top's detailed routing repeated
top-route-8's passes, 5,463, 675, 384, 20, 7, 7 and 0 markers. Its swap ECO took the same 11 cells, and its final stage reads +14.9 ps
setup at SS and +9.2 ps hold at FF in func, +11.6 ps hold in shift, as
top-route-8 did. The A0 partitions' sign-off runs, made with ``--record``, pass and leave
``runs/signoff.csv`` unchanged, so every figure they record (cell area, wire
length, power, slacks) is release 1.0's:

.. code-block:: text

   figures: ... cell_area_um2=2204.2 wire_length_um=92738 power_mw=37.539 ... setup_slack_ns=0.000277 hold_slack_ns=0.007191 ...
   SIGNOFF PASS aca_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2178.4 wire_length_um=1.1834e+05 power_mw=83.409 ... setup_slack_ns=0.001565 hold_slack_ns=0.007661 ...
   SIGNOFF PASS aca_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The A0 partitions' area by origin equals, figure for figure, that of A0's
partitions rebuilt with 1.0's scripts on 2026-12-28 (``doc/floorplan.rst``).
Release 1.0's own databases were not on this machine, so A0's databases
could not be compared with them byte for byte, and this record does not
claim that they are equal. ``runs/clean-2-a0.sha256`` keeps the SHA-256 of
this build's A0 final files (the SPEF without its date, the GDS with its
record dates zeroed), written by ``scripts/compare_builds.py --digest``, so
that a later build can be compared with it (``--against``).

Revision B0
-----------

.. list-table:: B0 partitions, flow's final stage (sign-off in the next table)
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Hold buffers (b0-tile-2, b0-frontend-2; 1.0)
     - Cells without fill (1.0)
     - Final utilization
   * - B0 tile
     - +1.1 ps
     - +10.7 ps
     - 370 (303; 1,105 at 1.0's tree stage)
     - 2,425.3 um2 (2,451.1 at sign-off)
     - 58.1%
   * - B0 front end
     - +0.2 ps
     - +10.1 ps
     - 622, 582 of them HB4xp67 (558; 1,605)
     - 2,464.2 um2 (2,501.9 at sign-off)
     - 65.98%

Detailed routing: the B0 tile 4,455, 566, 291, 9, 5, 4 and 0 markers at 4
threads, the B0 front end 3,918, 566, 437, 9, 6, 6 and 0 at 8 threads.

The B0 front end's sign-off run fails its slack check by 0.23 ps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 2075 s
           fail setup/func/SS: -0.000232 ns (at least 0), row2_ret_bytes[5] to g_return[2].bytes_held[5]$_DFFE_PP_/D; 1 of 5433 endpoints miss, by 0.000232 ns in all

The path runs from a tile's return input through two hold buffers to a
register. The flow's final stage reads it at +0.17 ps. The port budgets
count from the register nearest the mean clock arrival at every corner: the
flow, with two corners, takes ``g_return[1].packets_held[7]`` at 192.2 ps,
and the sign-off, with three, ``est_packets[6]`` at 192.6 ps. The swap ECO
was meant to leave 2 ps for such differences and left none: it gave its
margin as 2e-12 against slacks that ``get_property`` reports in ps, and it
stopped at the first worst path without an LVT cell left. B0's patch
``eco/b0/68`` gives the margin in the session's unit and takes, of the
endpoints below it, the worst path that still holds an LVT cell. On a copy
of this run's B0 front end from its routed database, the patched ECO swaps 8
cells instead of 4, the final stage reads +2.0 ps setup at SS and +10.1 ps
hold at FF, and ``signoff run signoff/b0/aca_frontend.toml --only slack``
passes (setup +2.006 ps, hold +10.141 ps). The patch came after 4df69ff, so
this run's B0 front end keeps the miss. A0's ECO has the same fault and
stays as released; its front end passes sign-off at +0.277 ps.

B0 top's tree stage, boundary registers
---------------------------------------

b0-top-6's flat timing placed one end of every failing boundary at the top
register ``u_reset_control.frontend_rst_n``, 36 ps ahead of the top's mean.
On this run's B0 top after its tree stage (``4_cts.odb``, SS, propagated
clocks, before routing), the 349 registers of the top that launch or capture
a partition port lie from -4.2 to +3.3 ps about the top's mean clock arrival
of 465.9 ps (the 276 at the front end's ports -4.2 to +3.3 ps, those at the
tiles' ports within 1.5 ps). The registers were traced from the partitions'
pins by odb, because ``get_fanout`` stops OpenROAD with the partitions' views
loaded. The tree stage therefore balances the top's boundary registers, and
the early register of b0-top-6 arises after it (routing, the ECO) or in the
flat measure; which of them was not settled before the run's build was lost.
