b0-top-5
========

The fifth layout of the revision B0 top, rebuilt from the tree stage on
clean-1's B0 placement by ``make b0-top`` in clean-1's clone at commit
d134dff. Its tree stage holds the leaf-driver rule of b0-top-4 and keeps
split stages and moved drivers out of the channels under 5 um between a
partition and the die's edge (``runs/b0-top-4.rst``). Only the top's stages
from the tree on were redone; the B0 partitions and the stages before them
are clean-1's.

Tree stage
----------

The stage found seven such channels. Six leaves read over 40 ps at SS with
M3's wire RC and had their drivers moved 14 to 28 um to the median of their
registers; a seventh (``u_export.g_entry[42]``, 89.9 ps) already had its
driver at its sinks, and its far sinks went behind a split chain. The two
registers of ``u_export.g_entry[37]`` in the front end's west channel are
now driven from a chain of two stages that ends just south of the channel
(57 um from the leaf's driver), in place of three stages inside it. The
split put 43 far sinks behind 74 stages (b0-top-3: 41 and 72).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - clock tree
     - +10.5 ps
     - +12.0 ps
     - the partitions' registers 0.8 to 6.3 ps from the top's at the worse
       corner (estimate)
   * - global route
     - +6.0 ps
     - +12.0 ps
     - no overflow, 24.5% of the resources used. -508.3 ps before the
       stage's repair; after its slew repair (18 nets) the timing repair
       began at -148.3 ps on ``u_export.skid_data[19]``. The paths before
       repair were not read
   * - detailed route
     - -13.6 ps
     - +7.7 ps
     - 7,283, 1,040, 819, 27 and 0 markers in 2 h 0 min at 12 threads
       (b0-top-3: 7,823, 1,268, 913, 15 and 0 in 1 h 37 min)
   * - final
     - +2.5 ps
     - +5.7 ps
     - the swap ECO took 56 cells to SLVT (b0-top-3: 52); shift hold
       +8.9 ps

Global routing repeated on a scratch copy of the stage's database, timed
with parasitics from the global routes, read no register clock pin over
52.4 ps of slew at SS.

Clock slew
----------

Read on the final database with the flow's SPEF at TT, no register clock
pin is over 50 ps; b0-top-3's worst was 69.0 ps on 6 pins of
``u_export.g_entry[44]``. The worst clock pins at TT are the inputs of the
level-3 buffers of ``u_export.g_entry[36]``'s gated tree (73.8 ps on 5
pins) and the root's delay stage (64.3 ps). Those pins are buffer inputs,
which the sign-off's slew check does not count: in b0-top-3 the root's delay
stage read 66.8 ps at TT and was not among its 6 pins over 60 ps.

Flat timing
-----------

``make flat-timing`` in B0's copy of the tree, on this build:

.. code-block:: text

   flat: func SS setup 2.3 ps (tns 0.0) hold 22.9 ps (tns 0.0), 1 boundaries over 30 ps, 0 limit violations
   flat: func FF setup 131.6 ps (tns 0.0) hold 5.2 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations
   flat: shift SS setup 3936.9 ps (tns 0.0) hold 22.9 ps (tns 0.0), 1 boundaries over 30 ps, 0 limit violations
   flat: shift FF setup 4294.9 ps (tns 0.0) hold 5.2 ps (tns 0.0), 0 boundaries over 30 ps, 0 limit violations

   partition   clock    registers earliest_ps  latest_ps  inside_ps outside_ps  skew_ps     (func, SS)
   u_frontend  core_clk   1423      419.8      462.4      437.9      438.0     42.6
   u_tile0     core_clk    252      422.7      448.4      431.2      437.0     25.7
   u_tile1     core_clk    253      422.8      452.2      431.2      438.9     29.4
   u_tile2     core_clk    253      426.5      452.2      435.0      438.3     25.7
   u_tile3     core_clk    253      419.8      447.4      428.2      438.7     27.7
   u_frontend  earliest u_tile3/address3[5]$_DFF_P_/CLK (outside), latest u_export.skid_data[56]$_DFFE_PP_/CLK (outside)

Against b0-top-3 the front end's spread fell from 46.5 to 42.6 ps, and
``u_tile1`` (31.5) and ``u_tile3`` (30.6) now pass; the front end's
boundary still fails at SS, in both modes (row ``b0-flat-timing``).

Own checks
----------

``make b0-own-checks`` on this build, after the sign-off run below had
written its power tables: four-state passes at every level, the scan shift
passes on all 13 chains with its self-test, the IR spread reads 0.42% on VDD
and 0.38% on VSS (limit 2%), the SLVT share is 0.1% in the tile and 0.3% in
the top (70 cells), and every self-test passes. Two fail, as on b0-top-3:
the flat timing at SS (above) and the final check of the B0 front end,
whose routed cells and SRAMs fill 67.3% of its core against the flow's
bound of 62% (rows ``b0-flat-timing`` and
``b0-frontend-final-utilization``). The front end's SLVT share is not
reached after that failure in the same recipe.

Sign-off
--------

Both runs were made in the clone at commit 57ad55a, on this build, with the
clock-slew row taken out of ``signoff/pending``: the make's run with
``--record`` (``make b0-signoff-run-aca_top``), which renewed the B0 top's
rows of ``runs/signoff.csv``, and a ``--release`` run beside it with its own
``--out``, 6 jobs each.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1565 s
   PASS  drc          3 of 3 items passed, 5864 s
   figures: ... setup_slack_ns=0.003164 hold_slack_ns=0.005685 timed_endpoints=17588 ... power_mw=376.51
   SIGNOFF PASS aca_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record      (--record)
   SIGNOFF PASS aca_top-b0: 31 passed; not applicable: antenna, rebuilt, faults              (--release)

One mutant survives, the front end's ``clear_count[5]`` inversion, as in A0
and b0-top-3. The other five levels' ``--release`` runs are clean-1's; every
input that their reports hash was compared with the clone's files at 57ad55a
by script and found the same (34, 34, 44, 36 and 36 inputs).

Hand-off views
--------------

``make b0-handoff`` in the clone, after the build, wrote the timing views of
b0-top-5's top at each corner (one session a corner) and the hand-off
folders of the three B0 levels, and exited 0.
