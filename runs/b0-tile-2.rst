b0-tile-2
=========

The B0 tile rebuilt with the tree-stage changes of this revision's back end,
from the patched tree of commit 5076c04 (patches ``eco/b0/64`` to ``66``).
The floorplan and placement repeat b0-tile-1's. The tree stage orders the
scan chains by clock leaf once the tree is built, and repairs hold with
buffers alone (the tile's settings leave the hold cells out).

Scratch runs of the tree stage on the same placement chose these settings:

.. list-table:: Tree stage on the B0 tile's placement, scratch copies
   :header-rows: 1

   * - Variant
     - Links between leaves
     - Hold buffers
     - Hold FF after repair
     - Area
   * - b0-tile-1's tree stage
     - 1,835
     - 1,105
     - +8.9 ps
     - 4,729 um2
   * - chains ordered by leaf
     - 194
     - 234
     - +8.7 ps
     - 4,663 um2
   * - ordered, hold cells first, then buffers
     - 194
     - 229
     - +3.2 ps
     - 4,660 um2
   * - ordered, port registers moved to leaves near the mean
     - 194
     -
     -
     -

With the hold cells the repair stalled on the scan links into the weight
table's gated registers (RSZ-0064 at -15.1 ps at SS), and buffers after them
reached only +3.2 ps at FF, so the tile keeps buffers. The last variant moved
117 of 123 port registers onto leaves whose mean lay nearer the level's mean,
timed with M3's wire RC. It widened their spread from 229.7 to 246.8 ps to
230.9 to 261.5 ps at SS, because a leaf that takes ten more registers is
slower than its old mean said, and it was dropped. A variant with the leaves
clustered within 20 um in place of 40 left the port registers' spread at
17.8 ps (17.1 ps with 40 um) with M3's RC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Hold buffers
   * - clock tree
     - +1.9 ps
     - +12.0 ps
     - 273
   * - shift hold
     -
     - +12.0 ps (shift)
     - 14
   * - global route
     - +0.3 ps
     - +9.2 ps
     - 31
   * - final
     - +0.7 ps
     - +9.3 ps (shift +9.3 ps)
     -

Detailed routing at 4 threads was clean after seven passes (4,275, 521, 297,
6, 1, 1, 0) in 25 minutes, beside the front end's. The swap ECO took 27
cells to SLVT. The routed cells and SRAMs fill 58.1% of the core (b0-tile-1:
59.0%), against B0's bound of 66%. The final database holds 303 hold buffers
(22.1 um2) where b0-tile-1's tree stage alone inserted 1,105.
