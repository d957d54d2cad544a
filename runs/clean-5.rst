clean-5
=======

This run carries clean-4's build (``runs/clean-4.rst``) on in the same
clone and ``build/`` at commit 41706ec, with the same command environment:
one ``make signoff SIGNOFF_RECORD=--record``, started at 04:04:21 on
2026-12-31 (log ``release/clean5/release-41706ec.log`` beside the clone).
Commit 41706ec differs from clean-4's acaf265 in the B0 top's clock ECO
(``eco/b0/69-top-clock-eco.patch``, ``eco/b0/flow/clock_eco.tcl``) and in
records and documents; every other stage's inputs are unchanged in content,
so only the B0 top is laid out again, from its ECO stage on.

The clock ECO's analysis
------------------------

Clean-4's B0 flat timing failed on the boundary spread alone. A copy of the
flat check that writes every boundary register's clock arrival (func, SS
and FF) showed two causes:

- The partitions' registers saw the clock 15 to 25 ps ahead of the top's
  (func SS: the top's core-clock registers at 454 ps median, the tiles'
  registers at 430.3 to 435.4 ps mean, the front end's at 441.0 ps). The
  tree stage had put each partition's registers within 8 ps of the top's
  mean on placement parasitics (``u_tile0``'s tap at 261.8 ps); routed and
  flat, the tap reads 241.3 ps.
- ``u_reset_control.frontend_rst_n`` sat on ``clknet_2_0__leaf_core_clk_regs``,
  a branch net that drives five leaf buffers, at 413.1 ps, the earliest
  register at every boundary. In A0's top the same register sits on a leaf
  with 20 others.

Flat sessions of clean-4's build with edits made in the timer (the new nets
without parasitics; func, SS and FF), worst boundary spread:

.. list-table::
   :header-rows: 1

   * - Tiles' branches
     - Front end
     - ``frontend_rst_n``
     - SS
     - FF
   * - none
     - none
     - as built
     - 51.5 ps
     - 33.2 ps
   * - BUFx4 stage
     - BUFx2 stage
     - BUFx2 leaf buffer
     - 34.5 ps
     - 24.9 ps
   * - BUFx5 stage
     - BUFx4f stage
     - BUFx3 leaf buffer
     - 33.9 ps
     - 25.6 ps
   * - BUFx4 stage
     - none
     - BUFx4 leaf buffer
     - 28.9 ps
     - 27.4 ps
   * - BUFx4 stage
     - tap BUFx4 to BUFx2
     - BUFx4 leaf buffer
     - 25.3 ps
     - 25.6 ps
   * - BUFx4 stage
     - tap and two delay stages to BUFx2
     - BUFx4 leaf buffer
     - 30.1 ps
     - 32.8 ps

The ECO takes the fifth row. Setup (+3.2 ps at SS) and hold (+9.0 ps at FF)
of the flat session stayed as they were in every row but the last, where
hold fell to +6.3 ps at FF, and on the top's own views
with clean-4's extracted parasitics the paths into and out of the
partitions keep at least 24 ps of hold at FF and 63 ps of setup at SS in
both modes after the edits.

The script's guard, which stops the stage unless exactly one register is
found on a branch net, was seen to fail on its first version, which also
counted clock gates and the leaf buffers' own output nets: it found 627 and
stopped with an error.

B0 top
------

The ECO stage was redone from the routed database of clean-4 (5_2_route,
unchanged). The swap ECO and the hold ECO's plans gave the same result as in
clean-4 (hold met in both modes, the routed database kept), and the clock
ECO then made its edits:

.. code-block:: text

   clock_eco: BUFx4_ASAP7_75t_L in front of clkbuf_tap_u_tile0/A
   clock_eco: BUFx4_ASAP7_75t_L in front of clkbuf_tap_u_tile1/A
   clock_eco: BUFx4_ASAP7_75t_L in front of clkbuf_tap_u_tile2/A
   clock_eco: BUFx4_ASAP7_75t_L in front of clkbuf_tap_u_tile3/A
   clock_eco: clkbuf_tap_u_frontend resized to BUFx2_ASAP7_75t_L
   clock_eco: BUFx4_ASAP7_75t_L in front of u_reset_control.frontend_rst_n$_DFF_P_/CLK
   clock_eco: 1 registers on branch nets given a leaf buffer

Its incremental detailed route at 8 threads took 1 h 57 min and seven
passes (622, 602, 602, 12, 2, 2 and 0 markers), and went over the whole top,
as the front end's hold ECO route did in clean-4. On the extracted
parasitics, with the partitions' views, the stage reports:

.. code-block:: text

   clock_eco: after u_frontend slow  tap 295.5 ps, registers 460.6 ps, top 457.1 ps
   clock_eco: after u_frontend fast  tap 170.0 ps, registers 271.1 ps, top 281.1 ps
   clock_eco: after u_tile0    slow  tap 276.3 ps, registers 474.4 ps, top 457.1 ps
   clock_eco: after u_tile0    fast  tap 163.2 ps, registers 283.2 ps, top 281.1 ps
   clock_eco: after u_tile2    slow  tap 279.4 ps, registers 477.5 ps, top 457.1 ps
   clock_eco: after u_tile3    fast  tap 177.8 ps, registers 297.7 ps, top 281.1 ps

The views' insertion delay (198.1 ps for the tile at SS) is taken with a
30 ps transition at the clock pin; in the flat timing the same tile's
registers sit 189.6 ps after its pin, so the views read the tiles about 8 ps
late. The flow's final report reads setup +3.2 ps at SS and hold +9.7 ps at
FF in func.

Flat timing
-----------

B0's flat timing at 41706ec passes all four sessions (worst boundary spread
in ps, every boundary):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - ``u_frontend``
     - ``u_tile0`` to ``u_tile3``
   * - func SS
     - +2.9 ps
     - +27.8 ps
     - 18.7
     - 14.8, 15.5, 13.2, 16.7
   * - func FF
     - +134.9 ps
     - +9.7 ps
     - 27.2
     - 20.7, 24.4, 26.0, 27.5
   * - shift SS
     - +4,197.3 ps
     - +28.5 ps
     - 18.7
     - 14.8, 15.5, 13.2, 16.7
   * - shift FF
     - +4,441.4 ps
     - +10.9 ps
     - 27.2
     - 20.7, 24.4, 26.0, 27.5

A0's flat timing, on layouts equal to clean-4's, passes all four sessions:
setup +1.4 ps at SS, hold +5.9 ps (func) and +8.6 ps (shift) at FF,
boundaries 22.6 to 26.7 ps at SS and 15.2 to 20.8 ps at FF.

Results
-------

``make signoff`` ended at 08:16:14 with status 0. Every level of both
revisions gives ``SIGNOFF PASS`` at 41706ec
(``runs/excerpts/clean-5-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Setup SS
     - Hold FF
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
     - +2.9 ps
     - +9.7 ps
     - 2,890.2 um2
     - 376.20 mW

The B0 top's run reads a port skew of 6.3 ps, an IR drop of 1.47% on its
worst rail and 29 of 30 mutants caught (20 of 20 in control). Every own check
of both revisions passes; the B0 tile's utilization check reports its miss
as open under ``b0-utilization`` (53.81% against 55 +/- 0.5). B0's IR
spread reads 0.38% on each rail in the top and at most 0.12% in a partition.
The five levels other than the B0 top have final files equal to clean-4's
(``scripts/compare_builds.py --against`` with ``runs/clean-4-a0.sha256`` and
``runs/clean-4-b0.sha256``: PASS); ``runs/clean-5-b0.sha256`` holds B0's.

Timeline
--------

From ``build/release.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - A0 partitions' sign-off runs
     - 04:04
     - 04:48 (front end), 04:53 (tile)
   * - B0 partitions' sign-off runs
     - 04:04
     - 05:01 (front end), 05:04 (tile)
   * - A0 own checks
     - 04:04
     - 04:26
   * - B0 top's ECO stage, final stage and views
     - 04:04 (its first step waited for slots until 04:19)
     - 06:29
   * - A0 top's sign-off run
     - 04:53
     - 06:35, ``SIGNOFF PASS``
   * - B0 own checks
     - 06:30
     - 06:48
   * - B0 top's sign-off run
     - 06:29
     - 08:12, ``SIGNOFF PASS``

The B0 top's ECO plan asked for 8 of the 15 thread slots while the four
partition sign-off runs held 12 of them and kept about ten cores busy. At
04:18 their slot files were lowered by hand, to 1, 1, 2 and 2, so that it
could start; nothing else was steered.
