Floorplan, clocking and budgets
===============================

Sunflower-ACA is built as three levels. The row tile (``aca_tile``) and the
front end (``aca_frontend``) are hardened partitions, and the top level
(``aca_top``) places them as macros from their LEF abstracts and Liberty timing
models, next to its own logic. The die is an L, a rectangle without its
north-east quarter, with two rows of partitions of equal height and a routing
channel between them across the full width.

This guide gives the sizes and margins of the floorplan, the clocks and port
budgets of every level, and how you run the flow. Figures marked *estimate*
rest on an abstract or on the typical-only SRAM views.

Partition outlines
------------------

Each partition outline is sized so that the synthesized cells and the SRAMs
of the frozen RTL fill 51% of its core. The core is the outline less 0.54 um on
each side. Both partitions are 96.12 um tall (356 rows), so that the two rows
of the die have equal height, and the width follows from the area.

.. list-table:: Synthesis of the frozen RTL and the outlines
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Cell area (um2)
     - SRAMs
     - SRAM area (um2)
     - Core (um2)
     - Utilization
     - Outline (um)
   * - ``aca_tile``
     - 14,502
     - 2,294
     - 1,866.1
     - 8 fakeregfile_128x64
     - 2,247.0
     - 8,037.0
     - 51.2%
     - 85.644 x 96.12
   * - ``aca_frontend``
     - 12,720
     - 2,183
     - 1,733.5
     - 1 fakeregfile_128x64, 2 fakeregfile_64x64
     - 749.1
     - 4,870.4
     - 51.0%
     - 52.326 x 96.12
   * - ``aca_top`` (own logic)
     - 12,311
     - 3,730
     - 1,847.0
     - none
     -
     -
     -
     -

The cell area is synthesis's chip area less its SRAM area, and the SRAM area
is that of the LEF (8.36 x 33.6 um and 8.36 x 28.0 um). The core of the front
end is (1,733.5 + 749.1) / 0.51 = 4,867.8 um2, which at a core height of
95.04 um gives a width of 51.22 um and an outline of 52.326 um on the site
grid (969 sites). The tile keeps the outline of its first synthesis (14,251
cells, 1,851.6 um2), which the frozen RTL fills to 51.2%. The front end grew
from 9,773 cells at its first synthesis to 12,720, because its pipeline
registers load through enables rather than clock gates and its report output
holds two entries, so its outline grew from 46.332 um.

Scan replacement adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1), which is
167 um2 in the tile and 159 um2 in the front end, and placement repair adds a
few percent more. The outlines are held in ``flow/settings/`` and the check
script fails a placed partition above 62%.

Row tile
--------

The tile holds two banks of four fakeregfile_128x64 each, two deep halves of
two 64-bit slices. The SRAMs stand in four columns on the south edge, one
column for each slice of a bank, with both deep halves of the slice stacked, so
that the half select of each bit stays within its column.

The fakeregfile pins are all on the west edge of the macro, on M4. Each bank's
two columns therefore face each other across the bank logic: the outer columns
stand against the side edges (the byte bank's mirrored MY, the packet bank's in
R0) and the inner columns stand back to back in the middle of the tile, 1.08 um
apart. No SRAM is turned by 90 degrees, because its M4 pins and supply rails
would then run across their layer and the M5 straps could not reach the rails.
The columns are 67.7 um tall, and the 28 um strip above them holds the logic
shared by both banks, next to the pins.

.. list-table:: Tile SRAM columns (R0, from the west)
   :header-rows: 1

   * - Column
     - SRAMs
     - Orientation
     - Pins face
   * - byte, bits 63:0
     - ``u_byte_bank.u_sram_half{0,1}_low``
     - MY
     - east
   * - byte, bits 127:64
     - ``u_byte_bank.u_sram_half{0,1}_high``
     - R0
     - west
   * - packet, bits 127:64
     - ``u_packet_bank.u_sram_half{0,1}_high``
     - MY
     - east
   * - packet, bits 63:0
     - ``u_packet_bank.u_sram_half{0,1}_low``
     - R0
     - west

Every signal pin of the tile (134 with the clock) sits in the north 24 um of
its west edge, on M4, grouped as update bus, return, sweep data and test. The rows are cut 2 um around each SRAM, so no cell is placed in its halo.

Front end
---------

The report queue (two fakeregfile_64x64) is stacked against the west edge at
the north end, mirrored so that its pins face east into the report logic. The
flag table (fakeregfile_128x64) stands against the east edge at the north end
in R0, with its pins facing the lookup logic. The pins are placed by interface.

.. list-table:: Front end pins
   :header-rows: 1

   * - Edge
     - Span (um)
     - Ports
   * - west
     - 1 to 36
     - ``desc_*``
   * - east
     - 1 to 30
     - ``row0_*``, facing ``u_tile0`` across the seam
   * - south
     - 1 to 20
     - ``est_*``, ``cfg_*``, ``sweep_*``, ``rpt_*``,
       ``core_clk``, ``core_rst_n``, ``scan_*``, above the top logic
   * - south
     - 21 to 51
     - ``upd_op``, ``upd_length``, ``upd_class``, ``row1_*`` to ``row3_*``

Die and rows
------------

The north row holds ``u_frontend`` behind a 3.24 um strip for the port buffers
on the west edge, an 8.1 um seam, and ``u_tile0``, mirrored about the x axis
(MX). The south row holds the top logic at the west end, 56.7 um wide, and
``u_tile1`` to ``u_tile3`` with 8.1 um channels between them, ``u_tile3`` at
the east end below the notch. The rows are 96.12 um tall and the central
channel is 9.72 um, so the die follows from the rows.

.. list-table:: Die
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - die width
     - 330.696 um
     - 2 x 0.432 + 56.7 + 3 x 85.644 + 2 x 8.1
   * - die height
     - 206.28 um
     - 2 x 2.16 + 2 x 96.12 + 9.72
   * - south row
     - from y = 2.16 um
     - margin
   * - north row
     - from y = 108.0 um
     - 2.16 + 96.12 + 9.72
   * - notch
     - 179.874 x 98.28 um
     - from x = 150.822 um, 1.08 um east of ``u_tile0``

The margin keeps every row rail inside the die, so that the grid reaches the
taps and end caps of the outer rows. It lies on the site grid, and in y also on
the M4 track grid: 2.16 um is 8 rows and 45 tracks. Both the R0 tiles and the
mirrored ``u_tile0`` then have their M4 pins on the top's tracks. M6 pins would
not be: a tile is 96.12 um tall, and no row height keeps the M6 track offset
through the mirror, so the partitions' pins are on M4 (and on M3 and M5 on the
front end's south edge).

OpenROAD here takes a polygon die (``initialize_floorplan -die_area`` with six
vertices), so the die is the true L: the rows, the pin placer and the power grid
follow the outline, and no blockage over the notch is needed. The top's pins
are placed one by one on whole M4 (west edge) and M5 (south edge) tracks,
because ``place_pins`` stops with a range error when region constraints meet a
polygon die. The top logic has 1,847 um2 of cells after synthesis and about
2,330 um2 once scanned, buffered and given its tree, on about 5,400 um2 of its
own rows at the west end. At 40.5 um wide (3,900 um2), global routing of the
top overflowed around the export entries' gated clock nets and did not
converge, so the region was widened to 56.7 um. Soft placement blockages over the
central channel east of the top logic, the channels between the tiles and the
seam keep the top's cells in its own rows during global placement. Repair
buffers may still stand in the channels.

The epoch tick register and the 64 export capture registers are placed by the
floorplan script at the east edge of the top logic, FIRM, because they follow
their pins otherwise. Left free, the placer drew them 90 to 140 um east,
beside the notch pin and the sweep-data pins of ``u_tile2`` and ``u_tile3``,
onto a leaf of the register tree that arrived 58.6 ps after the mean (run
top-route-2), and the soft blockages alone still left nine of them in the
channels (run top-route-3). The capture registers stand in four columns of 16,
one column per tile, on every other row from y = 91.26 um, and the tick
register at (54.0, 100.17) um. The run from the notch pin to the tick register
is about 100 um and the sweep data of ``u_tile3`` runs about 190 um, both
buffered by repair well inside their cycle, since the epoch tick's input
budget leaves 520 ps of the 800 ps period.

Pins and channels
-----------------

The tile has its pins at the north end of its west edge. In the south row they
lie at the north-west corner of each tile, just below the central channel, and
each tile's bus turns down from the channel into the channel west of it for
less than 24 um. ``u_tile0`` is mirrored, so its pins lie at the south end of its
west edge, inside the seam, and its bus crosses the 8.1 um seam from the front
end's east edge without entering the central channel.

The fullest cut of the central channel lies just east of the seam. It carries
the buses of rows 2 and 3 (82 nets each), the fields common to all rows (21),
the sweep data and ECC events of ``u_tile2`` and ``u_tile3`` (19 each), and 12
test and reset nets (two registered resets, ``scan_en``, ``scan_mode``, and the
chain links from ``u_tile1`` to ``u_tile2`` and from ``u_tile3`` to the top
logic, 4 each).

.. list-table:: Fullest cut of the central channel
   :header-rows: 1

   * - Tile pins
     - Nets
     - Usable tracks (9.72 um of M4 and M6, 0.75)
   * - north end of the west edge
     - 82 + 82 + 21 + 38 + 12 = 235
     - (202 + 151) x 0.75 = 265
   * - west end of the north edge
     - 235 + 82 + 19 = 336
     - 265

With the pins on the north edge, ``u_tile0`` would face the central channel, and
its row bus and sweep data (82 + 19) would run in the same cut, which would
then carry 324 nets of buses and sweep data alone, over the 265 usable tracks
(273 for a 10 um channel). M2 is left to the channel's own cells. The check
script holds every channel between partitions to 10 um.

Power grid
----------

The partitions route up to M6 and bring their supply out on M6 straps, which
are their supply pins. Their grid has M1 and M2 rails on every row, M5 straps
(0.12 um on a 5.4 um pitch) and M6 straps (0.288 um on a 5.4 um pitch). Each
SRAM gets its own M5 straps at a 2.16 um pitch over the macro, which reach its
M4 rails and join the M6 straps.

The top routes signals up to M7 and carries power on M7, M8 and M9, with its
supply pins on M9. Its own rows step up to M6 as the partitions' rows do (M5
straps of 0.12 um and M6 straps of 0.288 um on 5.4 um). M8 straps (1.6 um)
run in VDD and VSS pairs on 5.4 um, the partitions' M6 pitch, and M7 straps
(0.544 um) in pairs on 2.7 um, so every M6 pin strap of a partition meets a
strap of its net every 2.7 um. M9 straps are 1.6 um on 10.8 um. The M6 to M7 and M8 to M9 cuts are
spaced (0.078 and 0.114 um) because the default via arrays break the via
spacing rules. The static drop of 3% per rail is split as 2% for the top and 1%
for each partition, because the two drops add.

The sign-off draws each partition's current at the centre of each of its pin
straps. With M7 at 5.4 um it read 2.30% on VDD and 2.01% on VSS, most of it in
the M6 between that node and the nearest M7 strap (``make ir-map``, run
top-route-4), while the same grid with the current spread over the straps
dropped 0.33% and 0.22% (``make ir-spread``). Halving the M7 pitch halves the
longest such M6 run, and the sign-off then reads 1.47% and 1.11% on the same
placement. M7 carries few of the top's signals (1.3% of its tracks at global
routing), so the denser straps cost the router little.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``core_clk``
     - func
     - 800
     - 24
     - 8
   * - ``apb_pclk``
     - func
     - 10,000
     - 300
     - 8
   * - both
     - shift
     - 10,000
     - 300
     - 8

Every SDC is in ps and fF. Cells and nets are derated by 5% early and late, and
the SRAM instances by 10%, because their views are typical only. At the top the
SRAMs are inside the partitions' timing models, so only the partition SDCs name
them. Every input is driven by a BUFx4_ASAP7_75t_L and every output carries
10 fF, in every mode. The partitions' timing views are written without the
driver, because ``write_timing_model`` would add its delay to every arc.

Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival`` of the sign-off library), so they follow the clock tree
once it is built.

The top's clock runs from its pin up the top logic and east along the central
channel in a trunk of BUFx16f stages about 50 um apart. Each partition's clock
pin has a tap buffer of its own next to it, fed from the nearest trunk stage
through BUFx4 delay stages. The top's own register tree is built by the tree
builder behind delay stages at the root, and these are fed from the trunk's
second stage at the west end of the channel, 100 um north of the root. The
register tree's path then carries trunk stages and wire as the partitions'
branches do, so that it keeps pace with them from SS to FF. Fed from the
clock pin and padded in cells alone, it ran 11 to 31 ps further ahead of the
partitions at FF than at SS (run top-route-4). The partitions' timing views carry
the mean clock arrival at their registers for each corner (``LEVEL_slow.clock``
and so on, written with the views, with the 30 ps transition that the tap
gives at the pin), and the tree stage balances each branch on it. It pads the
register tree to the latest partition within half a stage (about 13 ps), and
then gives each partition the number of delay stages and the tap size that put
its registers nearest to the top's registers, judged at the worse of SS and
FF. The views' ``max_clock_tree_path`` is the latest register, 17 ps after
the tile's mean, which had left every partition 11 to 16 ps ahead of the top's
registers (run top-route-4).

The balance is judged on placement parasitics. After routing, the branches
moved by up to 12 ps against the top's registers (the B0 front end in run
b0-top-2, where the estimate had 2.8 ps), and the flat timing's boundary
spread then depends on how the front end's and the tiles' branches drift
together, because the descriptor fields run from the front end straight to
the tiles. In revision B0 the partitions' tree stage also moves any register
that the tree builder leaves on a branch net down to the nearest leaf below
it. One such register in the B0 front end sat 39 ps ahead of its neighbours
(run b0-frontend-1).

B0's top tree stage clusters the leaves of its own registers within 20 um in
place of 40. On the placement of run clean-1 that narrows the spread of the
top's ungated registers from 25.5 to 17.3 ps at SS (12.3 at FF) at the tree
stage. It then splits the long wires that the tree builder leaves in the
gated trees of the export entries: an entry's 64 registers lie over the whole
register file (39 x 111 um), and its H-tree hung sinks up to 118 um from
their driver. In clean-1 one such leaf, routed mostly on M3 around the file,
reached 184 ps of slew at TT against the 60 ps limit. Every sink more than
45 um from its driver now goes behind a chain of buffers, one stage for each
40 um, the last at the centre of the sinks within 20 um of the farthest one:
41 sinks behind 72 stages on clean-1's placement, with setup +10.2 ps at SS
and hold +12.0 ps at FF after the tree stage (run b0-top-3).

The global router gives the clock layers (M4 and up) only to clock nets that
drive buffers; a leaf, which drives registers alone, is routed on the
signal layers, mostly M2 and M3, whose resistance is about twice M5's, with
which the tree stage estimates clock wires. The tree builder also leaves a
leaf's buffer at its H-tree branch point. In b0-top-3 one export leaf's
driver stood 28 um from the median of its 13 registers, and that leaf,
80 um on M2 to M4, failed the 60 ps clock slew at TT with 69.0 ps. The tree
stage therefore times the leaves once with M3's wire RC, and a leaf over
40 ps at SS so timed gets its driver at the median of its registers (six
drivers, 14 to 28 um, on clean-1's placement; run b0-top-4). Neither a
moved driver nor a split stage stands in one of the channels under 5 um
between a partition and the die's edge, such as the 3.7 um between the
die's west edge and the front end: the clock layers' tracks there are
taken, and a clock net between two stages in that channel was globally
routed 290 um round the front end (b0-top-4, stopped). Such a point moves
to just outside the channel's end nearest its driver, and the leaf below
it runs along the channel on the signal layers.

Partition budgets
-----------------

A path between partitions leaves a register in one, crosses the top and ends at
a register in the other. Of the 800 ps, 24 ps go to uncertainty, up to 30 ps to
the skew between the registers on both sides of a boundary (see the
specification, section Clocking), and about 30 ps to the 5% derate of the
path, which leaves about 716 ps. Each partition spends at most 150 ps between
its register and its pin, so the top's route gets about 400 ps. ``u_tile3`` is
about 230 um of route from the front end, which at about 100 ps for each 100 um
of buffered M4 or M6 fits in one cycle without a register on the run.

Each partition SDC therefore gives a port 800 - 150 = 650 ps outside the
partition, in both directions, which leaves the partition 126 ps between pin
and register after its own uncertainty.

A partition is signed off with each input driven by a BUFx4 and 10 fF on each
output, so its timing view bounds what the top may do at its pins. Each output
pin carries a ``max_capacitance`` of 10 fF and each input pin a
``max_transition`` of 160 ps, half the kit's 320 ps, which leaves the pin's own
wire and its first cell inside the kit's limit. The view writer gives the pins
no limits, so ``flow/abstract.tcl`` adds them. Without them the top's repair
left the row buses unbuffered over up to 240 um, and the flat timing found 103
cells inside the partitions over the kit's slew limit, up to 623 ps (run
top-route-4), which the top's sign-off, reading the views, does not see.

A net that crosses a partition has no row under it, so the repair's last
buffer before a far tile can stand 96 um from the tile's pin, and the routed
wire then drove five tile inputs to 175 ps (run top-route-7). The tree stage
therefore puts a BUFx4 just outside the partition, beside each pin whose net
reaches more than 20 um from it, before it repairs slew and load with margins
of 30% and 40%. On top-route-7's placement that took 705 buffers, and no
partition pin of run top-route-8 is over its limit. Revision B0's top logic
also has its fanout bounded at 20 before that repair, because its register
decode and stream handshake nets, with up to 93 loads over 30 x 45 um, routed
to 383 ps at the far loads while the placement estimate held them inside the
margin (run b0-top-1).

.. list-table:: Partition port budgets (func)
   :header-rows: 1

   * - Level
     - Ports
     - Budget outside (ps)
     - Reason
   * - ``aca_tile``
     - ``upd_*``, ``ret_*``, ``core_rst_n``
     - 650
     - row bus to and from the front end
   * - ``aca_tile``
     - ``swp_*``, ``ecc_*``
     - 650
     - to the top logic, as far as the row bus
   * - ``aca_frontend``
     - ``upd_*``, ``row*_upd_*``, ``row*_ret_*``
     - 650
     - row bus
   * - ``aca_frontend``
     - ``cfg_*``, ``sweep_*``, ``rpt_*``, ``est_*``, ``core_rst_n``
     - 400
     - to and from the top logic below the front end, whose registers sit
       within 100 um of these pins: 150 ps in the top and up to 250 ps of
       route (run frontend-tree-2)
   * - ``aca_frontend``
     - ``desc_*`` in
     - 400
     - the top's 320 ps, plus up to 80 ps for the port buffer in the west strip
       and its 3 um of route
   * - both
     - ``scan_in``, ``scan_out``
     - 650
     - chain links, timed like the row bus; the front end's ``scan_in``
       comes from the top's ports ``scan_in[3:0]``

``core_rst_n`` is a registered synchronous input at the partitions and gets the
normal budget. In shift every port of a partition gets 5,000 ps in and out.

The minimum delays follow from the same register-to-register paths. The
launching register outside the partition gives at least 20 ps of
clock-to-output at the fast corner, so every partition input but the
descriptor and the front end's scan inputs takes a minimum input delay of
20 ps, and every partition output
must hold its data for 20 ps (a minimum output delay of -20 ps). With a
minimum of 0 ps, the tile's input registers, whose clock arrives up to 190 ps
after the pin at the slow corner, missed hold by up to 14 ps at the fast corner
(run tile-route-1). The descriptor and the front end's ``scan_in``, which
the top joins to its own ports ``scan_in[3:0]`` with no register between,
come from outside the block and keep a minimum of 0 ps. The flat timing
across the levels checks both sides.

Top budgets
-----------

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside (ps)
     - Clock
   * - ``desc_*`` in
     - func
     - 320 (minimum 0)
     - ``core_clk``
   * - ``epoch_tick`` in
     - func
     - 280
     - ``core_clk``
   * - ``est_*`` out
     - func
     - 360
     - ``core_clk``
   * - ``m_axis_*`` in and out
     - func
     - 440
     - ``core_clk``
   * - ``apb_*`` in and out
     - func
     - 4,500
     - ``apb_pclk``
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - func
     - 400
     - ``core_clk``
   * - ``scan_in[4]``, ``scan_out[4]``
     - func
     - 5,000
     - ``apb_pclk``
   * - every port
     - shift
     - 5,000
     - its domain's clock

The estimate return leaves from the register at edge 11, which is placed next to
the west-edge pins: it has 800 - 360 - 24 = 416 ps to reach them. The epoch tick
is registered next to its pin on the notch edge and has 496 ps.

In func, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and in
shift at 1. The scan ports keep a delay in func, because the scan flops' SI
arcs are timed in every mode and an unconstrained endpoint would fail. At the
partitions they carry the row budget, and at the top half a cycle of their
chain's clock. Every chain starts and ends on a flop next to its scan pins, so
that these links stay short.

Timing exceptions
-----------------

Every exception is at the top, and each has its reason above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode
     - Exception
     - Reason
   * - from ``core_rst_n`` and ``apb_presetn``
     - func
     - ``set_max_delay -ignore_clock_latency 800``, no hold
     - asynchronous assertion, release through the reset synchronizers
   * - between ``apb_pclk`` and ``core_clk``, both ways
     - func
     - ``set_max_delay -ignore_clock_latency 800``, no hold
     - request and acknowledge through two-flop synchronizers, address and
       data held while they cross
   * - between ``apb_pclk`` and ``core_clk``, both ways
     - shift
     - ``set_max_delay -ignore_clock_latency 10000``, no hold
     - the chains stay in one domain
   * - from ``core_rst_n`` and ``apb_presetn``
     - shift
     - ``set_max_delay -ignore_clock_latency 10000``, no hold
     - every chained flip-flop takes its scan input and ``scan_mode``
       bypasses the reset synchronizers, so no state that shifting uses
       depends on the resets

No clock groups and no full false paths are used, so every crossing keeps a
bound. The top also holds the tiles' ``upd_op[2]`` pins at 0 by case analysis
in both modes, because revision A0 issues no operation above 3 and the front end
ties that output low.

Revision B0 back end
--------------------

Revision B0 keeps A0's outlines, pins and placement density. Its drop fills
55% of A0's core at synthesis where A0's frozen RTL filled 51%, and B0 keeps
A0's allowance of 11 points for scan replacement, the clock tree and repair
(51% to the 62% bound of A0's check). The B0 partitions' final check
therefore fails above 66% (``max_utilization`` in B0's settings). It is met
by recovering repair area, never by a looser placement density or by moving
logic out of a partition.

Scan chain order
~~~~~~~~~~~~~~~~

Placement stitches each chain along a snake of 10 um bands before the clock
tree exists, so about two links in three join flops on different leaves. The
launch and capture clocks of such a link share only the branch above both
leaves, and the derates on the rest of both clock paths take 5 to 10 ps of
its hold slack at FF. On A0's tile at the tree stage, 618 of 1,444 links
between leaves were short of the hold repair's 12 ps margin, and none of 802
links within a leaf. B0's tree stage (``scan_order.tcl``, after the tree is
built) keeps each chain's flops, head and tail, and orders the flops between
them leaf by leaf, each leaf in nearest-neighbour order. A synchronizer's
second stage stays right behind its first stage. A chain's head and tail are
registers at the level's scan ports, so the flat timing counts their clocks
in the boundary's spread. Where placement made one of them a register on a
clock gate's tree, which the tree clocks late (a tile head 19 ps after the
boundary's mean in run b0-top-6), the nearest ungated register of the chain
within 80 um takes its place.

.. list-table:: Links between leaves and hold buffers at the tree stage
   :header-rows: 1

   * - Level
     - Links between leaves
     - Chain wire (um)
     - Hold buffers
   * - A0 tile, A0 flow with the new order (scratch)
     - 1,476 to 161
     - 7,591 to 4,485
     - 779 to 216
   * - B0 tile
     - 1,835 to 194
     - 8,297 to 5,640
     - 1,105 to 234
   * - B0 front end
     - 1,608 to 260
     - 8,967 to 5,807
     - 1,605 to 1,276
   * - B0 top
     - 3,239 to 658 (A0 top, scratch, placed views)
     - 11,951 to 15,098
     - see below

The chain wire is the sum of the Manhattan distances between linked flops.

Hold cells
~~~~~~~~~~

The platform's dont-use list takes the kit's hold cells HB1xp67 to HB4xp67
out with the other weak cells. An HB4xp67 holds a light load back about twice
as long as a BUFx2 at 1.4 times its area. Most of the front end's remaining
hold buffers sit at the SRAM inputs, whose Liberty gives a 50 ps hold at
every corner, and on the descriptor inputs, which the top times from 0 ps
after the mean clock arrival. There an HB4xp67 takes the place of two or
three buffers: at the B0 front end's tree stage 500 hold cells and 20
buffers replaced 1,276 buffers. A level whose settings name ``hold_cells``
repairs hold with the hold cells first and then with buffers, since the
hold cells alone left some scan chain heads short (RSZ-0064). In the B0 tile
the hold cells stopped at +3.2 ps at FF where buffers alone reach +8.7 ps,
on links into the weight table's gated registers, so the tile repairs with
buffers only.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The table gives each level's cell area by origin, from the power grid stage
to the final database, in um2. ``scripts/area_classes.tcl`` reads the saved
stage databases and tells the origin from the instance names and from the
master changes between stages (``ODBS`` lists the databases in flow order).
Resizing counts under setup repair, including the few resizes of
``repair_design``. Fill and decap are left out, and the utilization is that
of the final check (cells and SRAMs over the core).

.. list-table:: Cell area by origin, revisions A0 and B0, um2
   :header-rows: 1

   * - Origin
     - A0 tile
     - B0 tile
     - A0 front end
     - B0 front end
   * - logic from synthesis, after placement's buffer removal
     - 1,769.6
     - 1,977.4
     - 1,683.1
     - 1,887.1
   * - scan replacement
     - 167.2
     - 191.7
     - 159.1
     - 185.5
   * - pin buffers
     - 14.8
     - 14.1
     - 74.0
     - 70.8
   * - design repair (slew, load, fanout)
     - 117.5
     - 114.5
     - 86.3
     - 106.7
   * - setup repair (buffers and upsizing)
     - 15.9
     - 12.0
     - 56.7
     - 56.2
   * - hold buffers and hold cells (count)
     - 62.4 (856)
     - 27.0 (370)
     - 105.2 (1,443)
     - 62.5 (622, of them 582 HB4xp67)
   * - clock tree
     - 30.8
     - 48.9
     - 39.7
     - 67.6
   * - swap ECO (cells to SLVT, no area)
     - 0
     - 17
     - 6
     - 4
   * - taps and ties
     - 39.8
     - 39.8
     - 27.8
     - 27.8
   * - cells, final
     - 2,218.1
     - 2,425.3
     - 2,231.9
     - 2,464.2
   * - utilization, synthesis to final
     - 51.7% to 55.6%
     - 54.3% to 58.1%
     - 51.5% to 61.2%
     - 55.9% to 66.0% (65.98%)

All four columns come from run clean-2, the release run of commit 4df69ff
(``make area-LEVEL`` on its databases). Its A0 partitions give the same
figures as A0's partitions rebuilt with release 1.0's scripts on 2026-12-28;
1.0's own databases were not on this machine, so no byte comparison with
them could be made (``runs/clean-2.rst``). Against b0-tile-2 and
b0-frontend-2 the B0 tile keeps 67 more hold buffers and the B0 front end 64
more, because hold repair now gives the SRAM inputs 6 ps more; the front
end's hold at FF rises from +5.2 to +10.1 ps in the flow. B0's clock tree is
larger because the drop adds gated registers, and the clock gates' own trees
(the tile's weight table and the front end's configuration classes) grow with
them. The B0 front end ends 0.02 points inside B0's bound of 66%.

The B0 top's own cells (run b0-top-6) come to 3,002.2 um2 without fill:
1,937.8 from synthesis, 290.1 of scan replacement, 24.0 of pin buffers,
384.4 of design repair (2,790 cells, most of them from the fanout bound of
20), 3.7 of setup repair, 67.9 of hold buffers (932) and 171.7 of clock tree
(941 cells). The tops of run clean-2 are given in its record.

Hold buffers by path
~~~~~~~~~~~~~~~~~~~~

``scripts/hold_paths.tcl`` follows each hold buffer of a database to its
source and its sink. On the final databases:

.. list-table:: Hold buffers of the final databases by path (run clean-2)
   :header-rows: 1

   * - Source to sink
     - A0 tile
     - B0 tile
     - A0 front end
     - B0 front end
   * - flop to scan input
     - 712
     - 128
     - 245
     - 122
   * - input port to flop (also through a pin buffer)
     - 91
     - 100
     - 579
     - 165
   * - flop to SRAM write data
     - 0
     - 0
     - 499
     - 235
   * - flop to SRAM address and enable
     - 17
     - 27
     - 42
     - 28
   * - input port to logic
     - 1
     - 5
     - 55
     - 42
   * - flop or logic to other logic or a flop
     - 27
     - 104
     - 11
     - 21
   * - input port to scan input
     - 8
     - 6
     - 12
     - 9
   * - all
     - 856
     - 370
     - 1,443
     - 622

A path counts under its first sink. In the B0 tile 65 buffers sit on flop
outputs into XNOR2 gates of the weight logic, a group that b0-tile-2 did not
have; they were not followed further in this run.

The links that keep buffers are no longer than the others (median 1.1 um in
both B0 partitions), so distance does not make them short: the skew between
two gated trees does. The remaining scan links join registers of different
clock gates (the weight table's classes in the tile, the configuration
classes in the front end), whose trees differ by 15 to 42 ps at FF. The
input ports' buffers follow from the ports' minimum delay of 20 ps after the
mean arrival (0 ps for the descriptor and the front end's scan inputs), against registers that the tree
clocks up to 20 ps after the mean. The SRAM inputs need their 50 ps hold
against an SRAM clock buffer that hangs above a leaf, 41 ps after the
launching registers in the tile.

Routed hold ECO
~~~~~~~~~~~~~~~

The tree stage repairs hold on placement parasitics, and routing can take
more than its 12 ps margin from a path that ends on a late leaf. In run
clean-3 the B0 front end's scan chain heads, behind the 0 ps scan inputs,
lost 16 to 18 ps that way and missed hold by up to 4.6 ps at FF. So the ECO
stage, after its threshold-voltage swaps, extracts the routed parasitics,
times each mode at FF in a session of its own, and plans one SLVT BUFx2 in
front of every register input that misses hold for every 8 ps needed to
reach a 1 ps margin. The plan is tried in that session before it is saved,
and the stage stops if any endpoint then misses hold or keeps less than
2 ps of setup at SS: those scan chain heads carry the functional mode's
input budget, and two LVT buffers took 44 ps of their setup. The buffers'
nets are routed in an incremental pass. A level that meets hold after
routing is left as routed, and 40 or more missing endpoints stop the stage,
since that is a tree or budget fault rather than an ECO's work.

Port register spread
~~~~~~~~~~~~~~~~~~~~

The flat timing holds the registers on both sides of every partition
boundary within 30 ps of each other at SS. That spread is shared three ways:
10 ps for a partition's own port registers, 10 ps for the registers on the
other side (the top's and the other partition's), and 10 ps for the error of
the top's branch balance and the drift of the routed branches against the
tree stage's estimate, which reached 9 ps in b0-top-3. The B0 tile's port
registers, the weight table's chain head among them, must therefore lie
within 10 ps of each other at SS on the routed tile. They do not yet: timed
with M3's wire RC at the tree stage of b0-tile-2 they span 17.1 ps (229.7 to
246.8 ps), and on b0-top-5's routed tile 25.6 ps. Moving the far ones onto
leaves nearer the mean widened the span, because a leaf that takes ten more
registers slows down, and leaves clustered within 20 um left it unchanged, so
the tile's tree is not built to this budget.

The B0 top's routed database gets a clock ECO after its hold ECO
(``eco/b0/flow/clock_eco.tcl``). In run clean-4 every B0 boundary spread
over 30 ps at SS (42.5 to 51.5 ps) for two causes that the top's own
sign-off, with the partitions as macros, does not show. The partitions'
registers saw the clock 15 to 25 ps ahead of the top's, because the tree
stage balances each branch on placement parasitics and routing made the
branches about 20 ps faster (``u_tile0``'s tap at 241 ps routed, 262 ps at
the tree stage) while the register tree stayed within 5 ps of its estimate.
And the tree builder had hung ``u_reset_control.frontend_rst_n``, a register
behind the front end's reset port, on a branch net of the register tree, one
leaf stage short: 413 ps at SS, 44 ps ahead of the top's mean. The ECO puts a
BUFx4 stage in front of each tile's tap, makes the front end's tap a BUFx2,
gives each register on a branch net a BUFx4 leaf buffer beside it (clock
gates keep their place), and routes the changed nets incrementally. A flat
timing session of clean-4's build with these edits (functional mode, the new
nets without parasitics) read every boundary within 25.3 ps at SS and
25.6 ps at FF; on the routed result of run clean-5 the flat timing reads
13.2 to 18.7 ps at SS and 20.7 to 27.5 ps at FF.

Flow stages
-----------

Synthesis runs in ORFS at the slow corner (``CORNER = WC``) with LVT cells, an
empty adder map and ``SYNTH_ARGS = -noabc``, flat for each partition. The top is
synthesized with ``aca_frontend`` and ``aca_tile`` as black boxes, so their RTL
stays out of its netlist. DFFHQx4 is passed in ``DONT_USE_CELLS`` on make's
command line, because the platform sets that variable itself and has no scan
twin for it.

The own stages then run in OpenROAD from ``flow/``, each saving a database in
``build/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - floorplan: outline, tracks, SRAMs or partitions, pins, row halos, taps
     - ``flow/floorplan/LEVEL.tcl``
     - ``2_1_floorplan.odb``
   * - power grid
     - ``flow/pdn/partition.tcl``, ``flow/pdn/top.tcl``
     - ``2_2_pdn.odb``
   * - scan flop replacement
     - ``flow/scan.tcl``
     - ``3_1_scan.odb``
   * - timing-driven global placement, chain stitching, port buffers,
       repair, detailed placement
     - ``flow/place.tcl``, ``flow/stitch.tcl``
     - ``3_2_place.odb``
   * - partition abstracts: LEF, and Liberty at SS, TT and FF, one corner a
       session
     - ``flow/abstract.tcl``
     - ``LEVEL.lef``, ``LEVEL_slow.lib`` and so on

Scan replacement swaps each DFFHQN for the SDFH of the same drive. Both hold the
state inverted on QN, so the swap needs no inverter, but every stage of a chain
inverts the shifted data, and a shift test must expect that. The reset
synchronizers' flops have an asynchronous reset and stay off the chains.
Chains are stitched after global placement: each chain gets a head and a tail
next to its scan pins and takes its share of a snake through 10 um bands of the
placed flops. A synchronizer's first stage is always followed by its second
stage, so that no chain leaves or ends on a first stage. At the top, chains 0
to 3 continue from ``u_tile3`` through the top's core-domain flops, and chain 4
holds the APB-domain flops.

In the flow's own sessions the case analysis on ``scan_en`` and ``scan_mode``
is lifted, and both get an input delay of 0 and a bound of 5,000 ps, half the
shift cycle. Repair then buffers the scan enable tree and times the shift
paths. Sign-off reads the SDC as committed.

Repair first uses LVT cells only. Where setup still fails, the resizer may
swap cells to SLVT. Flip-flops and clock gates stay LVT in every pass, and
``scripts/vt_share.tcl`` fails a level whose SLVT share is above 25% of its
cells.

Running the flow
----------------

You run a stage of one level with ``make STAGE-LEVEL``, for example
``make synth-aca_frontend``, ``make place-aca_tile`` or ``make place-aca_top``.
The top needs the partitions' abstracts, which ``make abstract-aca_tile`` and
``make abstract-aca_frontend`` write from the placed partitions, and make builds
them when they are missing. ``THREADS`` sets the thread count (8 by default).

A stage reruns when the content of its inputs changes, not their dates. Each
stage writes a digest of its input files and settings (``*.digest`` next to
its database), and the digest file is touched only when the digest changes.
Editing a comment in a script reruns that stage, and a stage whose database
comes out the same stops the cascade.

``make check-LEVEL`` runs ``scripts/check_floorplan.tcl`` and
``scripts/vt_share.tcl`` on the placed database. The check holds the placed
design and the settings to the floorplan: routing and supply layers against
the specification's limits, pin layers and sides, utilization (for the top,
the share of the free core that its own cells fill, at most 60%), rows out of
the macro halos, macro orientations and the SRAMs' pin edges, channel widths at the
top, and the scan chains from every ``scan_in`` to its ``scan_out``.
``make early-LEVEL`` runs ``signoff run signoff/LEVEL.toml --early`` on the
placed database, which judges the constraints, the exceptions and the taps.
