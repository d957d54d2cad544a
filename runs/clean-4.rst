clean-4
=======

This run carries clean-3's build (``runs/clean-3.rst``) on to sign-off in
the same clone and ``build/``: each stage is redone only where its inputs'
content changed, so the levels that clean-3 had finished stand as built
there, and the B0 front end and the B0 top are laid out again with the
routed hold ECO. It was run in two parts, in two sessions, with the same
command environment as clean-3 (``env -i``, an empty HOME, the lock beside
the clone):

- at e54e8e7 and 7d34b25 (from 13:56 on 2026-12-30), step by step: each
  level's final database and views, A0's top sign-off, the B0 front end's
  final database, views and sign-off, and the B0 top's build; the session
  stopped while the B0 top's views were being written;
- at acaf265 (from 19:16:54 on 2026-12-30), one ``make signoff
  SIGNOFF_RECORD=--record``, which runs every level's sign-off and every own
  check of both revisions again.

Commit acaf265 differs from clean-3's bc298d1 in:

- the routed hold ECO in each level's ECO stage (``flow/hold_eco.tcl``,
  ``flow/hold_eco_apply.tcl``): one SLVT ``BUFx2`` in front of a register
  input for every 8 ps that it misses hold at FF, to a 1 ps margin, the plan
  tried in its own session and stopped if any endpoint then misses hold or
  keeps less than 2 ps of setup at SS;
- the thread counts: the B0 top's router at 12 threads;
- B0's bench patch 52 (each run of the bench forked from the main initial
  block), which changes how the B0 bench compiles and nothing that it runs;
- documents, and the pending row of the B0 front end's hold removed.

No ECO or metal-change script in the tree is specific to an earlier layout,
so none is left out of this run.

The hold ECO's first plan
-------------------------

The ECO as committed at 04ceb10 planned two LVT ``BUFx2`` for each of the
B0 front end's three missing scan chain heads (one per 9 ps to a 4 ps
margin). On a copy of clean-3's database they gave hold +2.7 ps at FF and
setup -22.9 ps at SS: the heads' functional paths from ``scan_in`` keep
about 21 ps of setup behind the port's 650 ps maximum input delay, and two
LVT buffers took 44 ps of it. On the same database one buffer of each kind
was tried at the three heads (hold at FF and setup at SS, func):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Hold, func FF
     - Setup, func SS
   * - ``BUFx2_ASAP7_75t_SL``
     - +3.5 ps
     - +5.7 ps
   * - ``BUFx2_ASAP7_75t_L``
     - +4.5 ps
     - +2.0 ps
   * - ``HB1xp67_ASAP7_75t_SL``
     - +3.8 ps
     - +4.6 ps
   * - ``BUFx3_ASAP7_75t_SL``
     - +3.1 ps
     - +6.6 ps

The SLVT ``BUFx2`` leaves the most hold and setup together, so the plan
takes it, one per 8 ps. The plan's guard was seen to stop a bad plan: with
a 3 ps step it asked for two buffers at a head, whose trial gave setup
-11.2 ps, and the stage ended with an error.

B0 front end
------------

The plan at 7d34b25 reads the flow's final figures and asks for one buffer
at each of the three heads, and its trial insertion holds them:

.. code-block:: text

   hold_eco: u_report.output_data[1][45]$_DFFE_PP_/SI -4.7 ps, 1 buffers
   hold_eco: u_report.output_data[1][45]$_DFFE_PP_/SI planned, hold 3.5 ps fast, setup 5.7 ps slow
   hold_eco: u_report.output_data[1][50]$_DFFE_PP_/SI planned, hold 3.8 ps fast, setup 5.4 ps slow
   hold_eco: u_report.output_data[0][37]$_DFFE_PP_/SI planned, hold 3.5 ps fast, setup 5.7 ps slow
   shift: hold 2.1, 2.5 and 2.1 ps fast

The apply inserted the three buffers, and the incremental detailed route at
8 threads ended clean after six passes (270, 258, 259, 6, 1 and 0 markers,
14:14 to 15:12). The flow's final report reads setup +2.8 ps at SS, hold
+2.7 ps (func) and +1.3 ps (shift) at FF.

Its sign-off at 7d34b25 (15:16 to 17:08) passed every check but slack, and
slack failed on the pending row alone ("nothing fails under the pending row
aca_frontend-b0:slack:hold/*: remove the row"). With the row removed, the
run at acaf265 gives:

.. code-block:: text

   output_setup/func/SS 0.002701 ns (at least 0), upd_class[1]$_DFFE_PP_/QN to upd_class[1]
   setup/func/SS 0.003076 ns (at least 0), scan_in[1] to u_report.output_data[0][37]$_DFFE_PP_/SI
   hold/func/FF 0.002649 ns (at least 0), scan_in[2] to u_report.output_data[0][45]$_DFFE_PP_/SI
   SIGNOFF PASS aca_frontend-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 top
------

Built at 7d34b25 on the new front-end views, from the floorplan on (15:16).
Its detailed routing at 12 threads (15:35 to 17:44) took 28 passes (6,303,
800, 497, 7, then 2 markers for twenty passes, 3, 3, 1 and 0); the hold ECO
found hold met in both modes and left the routed database as it was. The
flow's final report reads setup +2.8 ps at SS and hold +9.0 ps at FF in
func, +29.3 ps and +11.4 ps in shift hold at SS and FF.

Timeline at acaf265
-------------------

From ``build/release.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - B0 partitions' stages (unchanged)
     - 19:16
     - 19:17
   * - A0 partitions' ECO stages again (same databases, final stage not redone), views
     - 19:16
     - 19:20
   * - A0 partitions' sign-off runs
     - 19:20
     - 19:56 (front end), 19:59 (tile)
   * - B0 partitions' sign-off runs
     - 19:20
     - 20:08 (front end), 20:11 (tile)
   * - A0 top's ECO stage again (same database), views
     - 19:20
     - 20:07
   * - B0 top's views
     - 19:20
     - 20:02
   * - A0 own checks
     - 20:07
     - 20:26
   * - A0 top's sign-off run
     - 20:07
     - 21:52, ``SIGNOFF PASS``
   * - B0 own checks
     - 20:02
     - about 20:18; the flat timing fails (below)
   * - B0 top's sign-off run
     - 20:11
     - 22:06, ``SIGNOFF PASS``

The top stages waited for thread slots while the four partition sign-off
runs held 12 of the 15. The slot folder was not changed by hand in this
part.

A CI measurement (``bash .ci/run`` in a fresh clone at acaf265, empty HOME
and ``build/``) ran beside it from 20:28 to 20:49, while both tops' sign-off
runs and the B0 own checks ran: ``ci: done`` after 1,233 s. B0's function
run took 761 s of it (bench 398 s, mutants done at 761 s), A0's 616 s.

A second CI measurement at acaf265, in a new fresh clone with an empty
HOME and ``build/``, ran on the idle machine from 22:18:42 after the
release run had ended: ``ci: done``, exit 0, after 936 s.

Results
-------

Every level of both revisions gives ``SIGNOFF PASS`` at acaf265:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Setup at SS
     - Hold at FF
     - Cell area
     - Power
   * - A0 tile
     - 28
     - +1.6 ps
     - +7.7 ps
     - 2,178.4 um2
     - 83.50 mW
   * - A0 front end
     - 28
     - +1.4 ps
     - +1.6 ps
     - 2,203.0 um2
     - 37.66 mW
   * - A0 top
     - 29
     - +8.2 ps
     - +6.0 ps
     - 2,796.7 um2
     - 376.97 mW
   * - B0 tile
     - 29
     - +2.8 ps
     - +10.7 ps
     - 2,385.5 um2
     - 83.58 mW
   * - B0 front end
     - 29
     - +2.7 ps
     - +2.6 ps
     - 2,436.7 um2
     - 36.69 mW
   * - B0 top
     - 30
     - +3.2 ps
     - +9.0 ps
     - 2,889.7 um2
     - 376.19 mW

The A0 figures equal clean-3's, as the layouts do: the A0 tile equals
clean-2's byte for byte (``scripts/compare_builds.py --against
runs/clean-2-a0.sha256``), and the A0 front end and top differ from clean-2's
since their scan inputs' budget changed. ``runs/clean-4-a0.sha256`` and
``runs/clean-4-b0.sha256`` hold the digests of this run's final files
(``scripts/compare_builds.py --digest``). Every level's workload sweep reads
5,402 cycles.

The tops' own figures from their sign-off runs:

.. code-block:: text

   A0: setup/func/SS 0.008195 ns, m_axis_tready to u_export.m_axis_tdata[41]$_DFFE_PP_/D
       hold/func/FF 0.005992 ns, u_core_registers.cfg_addr[8]$_DFFE_PP_/QN to u_export.g_entry[31].beat[41]$_DFF_P_/SI
       port_skew/func/SS/core_clk 0.010464 ns (at most 0.04); ir drop VDD 1.472 %, VSS 1.106 % (at most 2)
   B0: setup/func/SS 0.003193 ns, m_axis_tready to u_export.skid_data[54]$_DFFE_PP_/D
       hold/func/FF 0.009049 ns, u_export.capture_data[28]$_DFF_P_/QN to u_export.g_entry[34].beat[28]$_DFF_P_/D
       port_skew/func/SS/core_clk 0.0078159 ns (at most 0.04); ir drop VDD 1.473 %, VSS 1.107 % (at most 2)

Own checks. A0: four-state, scan shift (13 chains) and its self-test, the
flat timing in all four sessions and its self-test, the SLVT share and its
self-test, each level's final check, and the spread IR drop (VDD 0.38%, VSS
0.48% at the top) pass. The A0 flat timing reads setup +1.4 ps and hold
+16.9 ps at SS in func, hold +5.9 ps at FF, and every boundary within 30 ps
(26.7 ps at SS, 20.8 ps at FF, both at the front end and ``u_tile3``).

B0: four-state, scan shift (13 chains), each level's final check (the front
end at 66.0% against its 66% bound), the SLVT share and the spread IR drop
(VDD 0.38%, VSS 0.38%) pass. The flat timing fails in all four sessions on
the boundary spread alone (``b0-flat-timing``): setup +3.2 ps at SS, hold
+0.6 ps at FF, no slew or load violation, and

.. code-block:: text

   partition   clock    registers earliest_ps  latest_ps  inside_ps outside_ps  skew_ps   (func, SS)
   u_frontend  core_clk   1423      413.1      464.7      441.3      438.2     51.5
   u_tile0     core_clk    252      413.1      456.4      425.7      440.6     43.2
   u_tile1     core_clk    253      413.1      455.7      425.1      442.2     42.5
   u_tile2     core_clk    253      413.1      456.2      430.2      441.9     43.0
   u_tile3     core_clk    253      413.1      459.3      425.8      442.7     46.2

At FF the front end reads 33.2 ps and ``u_tile3`` 30.3 ps (func), the other
tiles 28.0 to 28.5 ps. Each boundary's earliest register is the top's
``u_reset_control.frontend_rst_n`` (413.1 ps at SS, 44 ps ahead of the top's
mean of 456.8 ps), and the latest are top registers in ``u_export`` and
``u_core_registers``, so the spread lies in the top's own tree, as in
b0-top-6. ``make signoff`` therefore ends with status 2, on this check alone.

The B0 tile's utilization of A0's core stays the listed miss (53.81% against
55% with 0.5 points allowed, ``b0-utilization``); the front end is within
the band (55.33%).

No check in this run was waived; the two B0 misses above are the rows of
``signoff/pending``.
