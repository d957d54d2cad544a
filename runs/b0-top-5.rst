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
