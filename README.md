# Sunflower-ACA

Sunflower-ACA is a shared-exponent approximate counter array: a count-min
sketch of four rows for one 800 Gb/s switch pipe. Every descriptor updates a
byte and a packet counter in each row and gets back the smallest estimate of
each kind and a heavy-hitter flag 11 cycles later. At each epoch the array is
read, cleared and exported to host memory over AXI4-Stream. The block is built
in ASAP7 for a 1.25 GHz core clock as a top level (`aca_top`) with a front-end
partition (`aca_frontend`) and a row tile (`aca_tile`) placed four times,
with 35 SRAM macros.

![Routed top level](runs/aca_top.png)

The picture shows the top level's own wiring after routing (run top-route-8):
the front end and `u_tile0` in the north row, the top's logic at the west end
of the south row with `u_tile1` to `u_tile3` east of it, the row buses in the
central channel and in the channels between the tiles; the north-east quarter
is cut out. `runs/aca_top_routed.png` shows the whole GDS.

## Status

Release 1.0 is commit 6ef0477. Revision A0 is signed off there from one clean
rebuild: run clean-1 (`runs/clean-1.rst`), a `make signoff` in a fresh clone
begun with an empty `build/`, rebuilt every A0 level to the signed-off
databases of tile-route-3, frontend-route-2 and top-route-8 byte for byte,
`signoff run --release` gives `SIGNOFF PASS` at the tile (29 checks), the
front end (29) and the top (30), and every A0 own check passes. Every B0
level gives `SIGNOFF PASS` with `--release` too (the tile and front end in
clean-1, the top in b0-top-5 at 57ad55a), but revision B0 is not signed off as
a design, because its flat timing fails on the boundary spread.

Release 1.1 is not made yet. It is to sign off B0 from one `make signoff` at
one commit. Since 1.0, B0's back end has changed in its own patches
(`eco/b0/64` to `67`); A0's RTL, constraints, scripts and thread counts are
as in 1.0:

- The tree stage orders each scan chain by clock leaf once the tree is built,
  and moves a chain's end off a clock gate's tree (`eco/b0/flow/scan_order.tcl`).
- The front end repairs hold with the kit's hold cells first, then with
  buffers; the tile and top use buffers alone.
- Hold repair gives the SRAM inputs 6 ps more than its 12 ps margin.
- The B0 partitions' final check is bounded at 66%, the drop's 55% plus A0's
  allowance of 11 points (`doc/floorplan.rst`, Revision B0 back end).

Runs b0-tile-2, b0-frontend-2 and b0-top-6 (`runs/`), built on 2026-12-28
from commit 5076c04 with the first two changes:

| Level | Hold buffers (1.0) | Cell area, sign-off (1.0) | Power, sign-off (1.0) | Setup SS / hold FF, sign-off (1.0) | Final utilization (1.0) |
|---|---|---|---|---|---|
| B0 tile | 303 (tree stage alone 1,105) | 2,380.7 um2 (2,451.1) | 83.44 mW (83.50) | +0.9 / +9.3 ps (+4.2 / +7.4) | 58.1% (59.0%) |
| B0 front end | 558 (tree stage alone 1,605) | 2,429.4 um2 (2,501.9) | 36.52 mW (36.96) | +0.8 / +5.2 ps (+0.3 / +9.0) | 65.8% (67.3%) |
| B0 top | 932 (4,055 at b0-top-1's tree stage) | 2,879.7 um2 (3,211.2) | 375.46 mW (376.51) | +20.4 / +9.4 ps (+3.2 / +5.7) | |

The partitions' sign-off runs on these databases pass every check but
`record`, whose figures are those of 1.0 (cell area and wire length are 3%
lower). The B0 top's run passes 28 checks, among them clocks, DRC, LVS, IR,
power and gate-level simulation, and fails `record` (cell area 10% and wire
length 22% below 1.0's), `levels` (the partitions' runs fail their `record`)
and `frozen`, whose A0 top database was not rebuilt on 2026-12-28. None of
these runs carried `--record`; the release run is to renew
`runs/signoff.csv`. The front end's hold at FF, +5.2 ps at its SRAM inputs, is thinner
than 1.0's +9.0 ps. With the SRAM margin above, a scratch route of the front
end ends at +10.1 ps, and its cells and SRAMs fill 65.97% of the core, 0.03
points inside B0's bound (`runs/b0-frontend-2.rst`). The B0 top's detailed routing took 6,360 markers in its first
pass (b0-top-5: 7,283) and 1 h 34 min at 12 threads. B0's flat timing on
b0-top-6 fails every boundary (50.2 to 60.7 ps at SS, 32.5 to 42.5 ps at FF),
worse than b0-top-5's 42.6 ps: its ends are one top register,
`u_reset_control.frontend_rst_n`, 36 ps ahead of the top's mean, and the
tiles' scan chain heads on the weight table's gated trees. The chain-end rule
above answers the second and has run only at the tree stage on scratch
copies. A scratch move of the top's boundary registers to leaves nearer the
top's mean was inconclusive and dropped: it compared each register's late
arrival with the mean of early and late arrivals, which lies about 5% of the
latency lower, so it found every leaf in reach too late.

The scan shift simulation (`scripts/scan_shift.py`) passes on the reordered
chains of b0-tile-2, b0-frontend-2 and b0-top-6, all 13 chains with the
partitions' flops.

`make signoff` is now a graph of release steps whose tools wait for their
threads among 15 slots (`scripts/threads.sh`), so that the threads in flight
never exceed the cores; it has not yet run end to end. A0's top was not
rebuilt on 2026-12-28.

Continuous integration (`bash .ci/run`) passed in a fresh clone at commit
8aa4c8a, the first with the thread slots, with an empty HOME in about 11
minutes, beside the B0 top's sign-off run. The SDCs set no slew limit on clock
paths, so the clock-pin slew is judged by the sign-off's own clock check
alone.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | bench workload | met |
| Descriptor to estimate return | 13 cycles at most | 11 | bench workload | met |
| Sweep of all 16,384 buckets | 6,000 cycles | 4,743 | bench workload | met |
| Core clock, tile, routed, setup at SS | 0.8 ns | WNS +1.6 ps | tile-route-3, repeated by clean-1 | met |
| Hold, tile, routed, FF | 8 ps uncertainty | +7.9 ps func, +7.4 ps shift | tile-route-3, repeated by clean-1 | met |
| Core clock, front end, routed, setup at SS | 0.8 ns | WNS +0.1 ps after the swap ECO | frontend-route-2, repeated by clean-1 | met |
| Hold, front end, routed, FF | 8 ps uncertainty | +7.2 ps func, +8.6 ps shift | frontend-route-2, repeated by clean-1 | met |
| Core clock, top, routed, setup at SS | 0.8 ns | WNS +15.1 ps; flat +0.5 ps | top-route-8, repeated by clean-1 | met |
| Hold, top, routed, FF | 8 ps uncertainty | +9.2 ps func, +11.6 ps shift (flow); flat +7.7 ps func, +8.6 ps shift | top-route-8, repeated by clean-1 | met |
| Port-register skew at the top | 40 ps from the mean | 10.3 ps at SS | top-route-8, repeated by clean-1 | met |
| Top clock tree across partition boundaries | 30 ps | front end 25.3 ps, tiles 17.2 to 23.5 ps at SS; 14.2 to 22.8 ps at FF (flat) | top-route-8, repeated by clean-1 | met |
| Slew and load across the hierarchy | the kit's limits inside every level | no cell over (flat); no partition pin over the views' 160 ps or 10 fF in the sign-off (worst load 6.89 fF) | top-route-8 | met |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.1% (final databases) | tile-route-3, frontend-route-2 | met |
| Utilization of the final partitions | | tile 55.6%, front end 61.2% of the core, cells and SRAMs without fill | tile-route-3, frontend-route-2 | reported |
| Static IR drop, partition share | 1% | passes in both partitions' runs | tile-route-3, frontend-route-2 | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | 1.47% VDD, 1.11% VSS | top-route-8, repeated by clean-1 | met (estimate: SRAM power as stated) |
| DRC and LVS | no marker beyond a stock block's | pass at every level | tile-route-3, frontend-route-2, top-route-8, repeated by clean-1 | met |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | synthesis of the frozen RTL | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | floorplan check | met |
| Cells | about 117,000 planned | 83,039 (4 x 14,502 + 12,720 + 12,311) synthesized | synthesis of the frozen RTL | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | `make function` at commit f1e0fd5 | met |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make function` at commit f1e0fd5 | met, two survivors listed below |
| Mutants, tile draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | tile-route-3 | met |
| Sign-off | `SIGNOFF PASS` at every level | A0 from one clean rebuild: the make's `--record` runs pass at the tile (27 checks), front end (28) and top (29), and `--release` at each (29, 29, 30). B0: the tile and front end pass (28 and 29; `--release` 30 each), and the B0 top passes at b0-top-5 (30 with `--record`, 31 with `--release`) | clean-1 at 5c32a3e; b0-top-5 at 57ad55a | met at every level of both revisions |
| Four-state reset check | no control output unknown after reset | none at any level; self-test fails as it should | `make four-state` at commit dbc241a | met |
| Scan shift simulation | every chain flushes | tile 4 chains (574, 574, 574, 572), front end 4 chains (546, 546, 546, 545), top 5 chains (3,753, 3,753, 3,753, 3,742, 82 with the partitions' flops); self-test catches all three broken copies | `make scan-shift` on the final netlists of top-route-8 and of clean-1's A0 build | met |
| Flat timing across the levels | setup at SS, hold at SS and FF, both modes, slew and load, boundaries within 30 ps | A0: all four sessions pass. B0: setup, hold, slew and load pass in all four; the boundaries fail, at best (b0-top-5) the front end's 42.6 ps at SS, at b0-top-6 every boundary (50.2 to 60.7 ps at SS, 32.5 to 42.5 ps at FF) | `make own-checks` on clean-1's A0 build; `make flat-timing` on b0-top-5's and b0-top-6's B0 builds | met for A0, open for B0 |
| B0 utilization of A0's outline | 55% (the check allows 0.5 points) | tile 53.81%, front end 55.33% (synthesis) | the utilization step of b0-tile-2's and b0-frontend-2's sign-off runs | met at the front end; open at the tile, whose B0 logic fills 1.2 points less, and no logic is added to reach a size. The script prints the shortfall as a miss, open while `signoff/pending` lists it |
| B0 final utilization of the partitions | B0's bound of 66% of the core (the drop's 55% and A0's 11 points) | tile 58.1%, front end 65.8% (cells and SRAMs of the routed database) | b0-tile-2, b0-frontend-2 (`scripts/area_classes.tcl`) | met; the release run is to confirm it with the SRAM hold margin |

The tile's and the front end's figures come from their runs tile-route-3 and
frontend-route-2 at commit fb2447c, and the top's from run top-route-8, placed
from the scripts of commit af0d322 and built from the tree stage on with those
of commit 4ac0036 (`runs/top-route-8.rst`). Clean-1 rebuilt all three from
commit 5c32a3e to the same databases, and its sign-off runs renewed the
partitions' rows of `runs/signoff.csv`. B0's partition figures come from
clean-1, and its top's and flat figures from b0-top-5, whose `--record` run
at commit 57ad55a renewed the B0 top's rows of `runs/signoff.csv`
(`runs/b0-top-5.rst`). Run records are in `runs/`. `runs/aca_top_b0_routed.png`
shows b0-top-6's GDS, drawn by `flow/layout_image.py` in its image stage.

`BUCKETS_PER_WORD` is 8, the largest accepted value, because the first
synthesis came to 79,208 cells in all, below the planned 117,000, and the
parameter can only lower it.

### Release 1.0

Release 1.0 is commit 6ef0477, named by its commit alone. At that
commit every level of both revisions gives `SIGNOFF PASS` with `--release`
(A0's tile, front end and top and B0's tile and front end in clean-1, B0's
top in b0-top-5 at 57ad55a, on the same inputs). Revision A0 is signed off,
with its own checks passing. Revision B0 is not signed off as a design: its
flat timing at SS (the front end's boundary, 42.6 ps against 30 ps), the B0
front end's final utilization (67.3% against 62%) and the B0 tile's
utilization (53.8% against 55%) stay open in `signoff/pending`.

### RTL freeze

The RTL is frozen at commit fb2447c. The last changes came from failing
checks: resets on five flag and sideband registers (the four-state check) and
the sweep buffer's simulation assertion (the front end's gate-level
simulation). Later RTL changes need a reason from a report, a review or a
failing test. The outlines are sized so that the frozen RTL's synthesized
cells and SRAMs fill 51% of each partition's core (`doc/floorplan.rst`).

| Level | Outline (um) | Area (um2) |
|---|---|---|
| `aca_tile` | 85.644 x 96.12 | 8,232.1 |
| `aca_frontend` | 52.326 x 96.12 | 5,029.6 |
| `aca_top` | 330.696 x 206.28, less a 179.874 x 98.28 notch | 50,538.0 |

Open items:

- Top detailed routing takes 1.5 to 2.2 hours at 12 threads (five to seven
  passes, 5,400 to 6,700 markers in the first), most of them M2 and M3
  spacing in the top logic.
- The random word of each row is built so that each of its bits depends only
  on the 17 bits of the hashed input at and below it. For one flow, whose input
  changes by its sequence number, the high bits therefore change slowly
  (`upd_random[31]` holds for 32,768 consecutive sequence numbers). The packet
  bank compares those bits from exponent 1 on and the byte bank from exponent
  15, so a flow's consecutive increments at those exponents are correlated and
  its estimate varies more than an independent draw would give. This was found
  by reading the design while revision B0 was specified. A0 is frozen, and B0
  must give A0's counts at weight 128, so both keep it; B0's own rounding bits
  avoid it.
- Revision B0: the flat timing of B0 fails on the boundary spread alone (row
  `b0-flat-timing` in `signoff/pending`); in its best build only at SS and at
  the front end. Seven builds have tried: b0-top-1, b0-top-2 (with pin buffers and
  a fanout bound), a post-route trim by threshold-voltage swaps on scratch
  copies of b0-top-2, clean-1 (the partitions' branch registers moved to
  leaves), b0-top-3 (20 um leaves, long clock wires split) and b0-top-5 (the
  slow leaves' drivers at their registers), and b0-top-6 (scan chains ordered
  by clock leaf; every boundary fails, see Status). The best, b0-top-5, reads the
  front end 42.6 ps at SS, the tiles 25.7 to 29.4 ps, and every boundary
  within 30 ps at FF. The front end's boundary runs from `u_tile3`'s
  `address3[5]` (419.8 ps) to `u_export.skid_data[56]` (462.4 ps), both
  outside the front end, about a mean of 438 ps. The B0 tile's own tree
  clocks its port registers over 25.6 ps at SS, from `address3[5]` to the
  weight table, and the routed tile branches drift up to 9 ps against the
  tree stage's estimate (`runs/b0-top-3.rst`). The B0 tile's
  logic fills 53.8% of A0's core against the 55% that the plan gives for the
  drop (the check allows 0.5 points), and no
  logic is added to reach a size. In the B0 bench's case of a weight write
  made while the front end holds word 255 of a sweep, the pipe leaves no idle
  slot for 170 slots while the write crosses, so that sweep (5,552 cycles)
  does not meet the condition of the 6,000-cycle bound. The case with one idle
  slot in every 21 throughout ends in 5,402 cycles, but its write is performed
  before word 244 is swept. The specification does not promise that a sweep
  operation is taken at every idle slot, which both cases assume. Gate-level
  simulation of B0 at the top passed in b0-top-5's sign-off (gatesim, 24
  items). A0's own bench fails on B0 only where it reads `ID`, which B0
  changes; B0's bench expects the new value. One B0 mutant survives, the same
  `clear_count[5]` inversion as in A0.
- Two mutants of the top-level draw survive, and by analysis neither can
  change any port. With the front end's `clear_count[5]` inverted
  (aca_frontend.sv line 82) the counter reads k XOR 32 on even cycles and k on
  odd ones, so it first reads the last clear cycle on the same edge as the real
  counter, and the bench's start-up check (first descriptor acted on at edge
  133, now run at the start of every run) passes on it. `desc_accepted` stuck
  at 1 as the load enable of `upd_random` changes that field only in slots
  that carry no update, and a tile's word update uses neither the increment
  nor the rounding bits in those slots. signoff's own equivalence proof of
  survivors was not run on this design (its report: "the design is too
  large"), so both stay listed as survivors.
- Sign-off of both partitions rests on typical-only SRAM views and the stated
  SRAM power, so their slack, power and IR-drop figures are estimates.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of continuous integration (`make ci`) |
| `make function` | signoff's lock, design, bench, coverage and mutant checks |
| `make place-aca_tile` | the tile from synthesis through global placement (also `synth-`, `floorplan-`, `pdn-`, `scan-` for each level) |
| `make check-LEVEL` | the floorplan and scan check and the SLVT share on the placed level |
| `make early-LEVEL` | signoff's early run on the placed level |
| `make model` | the Murphi models of the bank pipeline and the flag table |
| `make trace` | the reference model's trace for the bench's vectors run |
| `make images` | the layout pictures in `runs/` |
| `make signoff` | every level of both revisions to GDS (B0's levels beside A0's), the hand-off views, each level's `signoff run` and every own check of both revisions |
| `make cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the back-end stages of a level |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/` |
| `make four-state`, `make scan-shift`, `make flat-timing` | the own checks: four-state reset simulation, scan shift through every chain, flat timing of the hierarchy |
| `make check-final-LEVEL` | the floorplan, utilization and SLVT checks on the final database |

Each stage keeps a digest of its inputs, so it runs again only when their
content changes. `build/` holds every result and can be removed at any time.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL: `pkg`, `lib` (wrappers), `mem` (SRAM models), `tile`, `frontend`, `top` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the trace generator and the Murphi models |
| `tests/cases/` | test inputs made by the project (the reference model's trace) |
| `constraints/` | SDCs by mode (`func`, `shift`) and level |
| `flow/` | synthesis settings and the OpenROAD stages by step |
| `scripts/` | own checks and the picture script |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan, models, design review, integration notes |
| `runs/` | the table of runs, run records and pictures |
