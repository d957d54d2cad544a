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

Revision A0 is signed off at every level. The `signoff run` of each level
gives `SIGNOFF PASS`: the row tile (run tile-route-3, 29 checks), the front end
(frontend-route-2) and, for the first time, the top (top-route-8, 29 checks,
`runs/top-route-8.rst`). The top's run used the scripts of commit 4ac0036,
which this commit still holds for every A0 stage. Its own checks pass too:
flat timing in both modes at SS and FF (setup +0.5 ps, hold +7.7 ps in func
and +8.6 ps in shift, no cell over its slew or load limit, every partition
boundary within 25.3 ps), and the scan shift of all 13 chains. The A0
hand-off views (`make handoff`) come from these databases.

These A0 figures come from runs made step by step, each stage rebuilt only
where its inputs changed. One `make signoff` from an empty `build/` has not
completed yet, so release 1.0 is not made. In the one that is under way (see
below), the A0 tile and front end rebuilt from synthesis to their final
databases are identical to the signed-off ones: `6_final.odb`, `6_final.def`
and `6_final.v` compare equal byte for byte, and the SPEF differs only in its
date line.

What closed the top in this round:

- Every partition pin whose net reaches more than 20 um gets a buffer beside
  it at the tree stage (705 pins). In top-route-7 the last buffer of five
  tile inputs stood beside `u_tile2` and drove `u_tile3` 96 um away over
  `u_tile2`, to 174.6 ps against the views' 160 ps. Top-route-8 has no pin
  over its limit (worst load 6.89 fF against 10).
- The routed setup miss (-34.1 ps on the export's read pointer) was closed by
  the swap ECO with 11 cells in SLVT, and sign-off reads +15.1 ps at SS and
  +9.2 ps of hold at FF. IR stays at 1.47% on VDD and 1.11% on VSS against
  2%.

Revision B0 (per-class weighted counting) is specified, reviewed
(`doc/design_review.rst`), and written as patches in `eco/b0/` that make applies
to a copy of the committed tree in `build/b0/` (`eco/b0.mk`). B0's bench passes
16 of 16 items, with 100% of 838 lines and 98.8% of branches covered and 29 of
30 mutants killed (20 of 20 in control logic), at commit 96f5923. Every B0
level is routed in A0's outline and pins. The B0 tile (b0-tile-1) and the B0
front end (b0-frontend-1) are signed off with `--record` (29 checks each, the
frozen outline, pins and pin order among them). The B0 top is
signed off too: b0-top-2, built from the tree stage on with the pin buffers
and a fanout bound of 20 on the top's own nets, gives `SIGNOFF PASS` with
`--record` (30 checks, setup +10.5 ps at SS, hold +7.7 ps at FF, IR 1.47% and
1.11%, `runs/b0-top-2.rst`). So every level of both revisions has a
`SIGNOFF PASS` from the runs named here. B0 is not complete: its flat timing
fails on the boundary spread (front end 48.2 ps, tiles up to 37.0 ps at SS,
against 30 ps), although setup (+4.0 ps), hold (+7.5 ps), slew and load meet
across the hierarchy, and the B0 tile's utilization (53.8%) is below its 55%
target. The B0 hand-off views (`make b0-handoff`) were collected from these
databases. B0's other own checks pass: four-state, scan shift of 13 chains,
IR spread (0.41% and 0.37%) and the self-tests. Since commit 877be8f, B0's
partitions' tree stage moves registers off the tree's branch nets, so the
committed B0 scripts no longer rebuild b0-tile-1 and b0-frontend-1 (nor
b0-top-2, which reads their views) exactly.

A `make signoff` from an empty `build/` of a fresh clone was started at
commit 877be8f. It built all four partitions of both revisions: A0's repeat
tile-route-3 and frontend-route-2 exactly, and so does the B0 tile
(b0-tile-1), while the B0 front end changed with its tree stage's new
branch-register step. It was then stopped and started again at commit
73bdcda, which changes only how `make signoff` shares its jobs and adds
`--record`, so that the tops' back ends start beside the partitions'
sign-off runs. Its A0 top repeats top-route-8 byte for byte through the tree
stage, and its global-route database differs from top-route-8's in 92 bytes,
with the same timing and repair figures in the stage's log. Its sign-off run
of the A0 tile gives `SIGNOFF PASS` (27 checks; lock and levels were not applicable
in that run). The rest of its result is not
in yet.

Continuous integration (`bash .ci/run`) last passed in a fresh clone at
commit efd122d, in 31 minutes beside two top-level detailed routing runs (19 minutes
alone at aeb05ad). The SDCs set no slew limit on clock paths, so the
clock-pin slew is judged by the sign-off's own clock check alone.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | bench workload | met |
| Descriptor to estimate return | 13 cycles at most | 11 | bench workload | met |
| Sweep of all 16,384 buckets | 6,000 cycles | 4,743 | bench workload | met |
| Core clock, tile, routed, setup at SS | 0.8 ns | WNS +1.6 ps | tile-route-3 | met |
| Hold, tile, routed, FF | 8 ps uncertainty | +7.9 ps func, +7.4 ps shift | tile-route-3 | met |
| Core clock, front end, routed, setup at SS | 0.8 ns | WNS +0.1 ps after the swap ECO | frontend-route-2 | met |
| Hold, front end, routed, FF | 8 ps uncertainty | +7.2 ps func, +8.6 ps shift | frontend-route-2 | met |
| Core clock, top, routed, setup at SS | 0.8 ns | WNS +15.1 ps; flat +0.5 ps | top-route-8 | met |
| Hold, top, routed, FF | 8 ps uncertainty | +9.2 ps func, +11.6 ps shift (flow); flat +7.7 ps func, +8.6 ps shift | top-route-8 | met |
| Port-register skew at the top | 40 ps from the mean | 10.3 ps at SS | top-route-8 | met |
| Top clock tree across partition boundaries | 30 ps | front end 25.3 ps, tiles 17.2 to 23.5 ps at SS; 14.2 to 22.8 ps at FF (flat) | top-route-8 | met |
| Slew and load across the hierarchy | the kit's limits inside every level | no cell over (flat); no partition pin over the views' 160 ps or 10 fF in the sign-off (worst load 6.89 fF) | top-route-8 | met |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.1% (final databases) | tile-route-3, frontend-route-2 | met |
| Utilization of the final partitions | | tile 55.6%, front end 61.2% of the core, cells and SRAMs without fill | tile-route-3, frontend-route-2 | reported |
| Static IR drop, partition share | 1% | passes in both partitions' runs | tile-route-3, frontend-route-2 | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | 1.47% VDD, 1.11% VSS | top-route-8 | met (estimate: SRAM power as stated) |
| DRC and LVS | no marker beyond a stock block's | pass at every level | tile-route-3, frontend-route-2, top-route-8 | met |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | synthesis of the frozen RTL | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | floorplan check | met |
| Cells | about 117,000 planned | 83,039 (4 x 14,502 + 12,720 + 12,311) synthesized | synthesis of the frozen RTL | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | `make function` at commit f1e0fd5 | met |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make function` at commit f1e0fd5 | met, two survivors listed below |
| Mutants, tile draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | tile-route-3 | met |
| Sign-off | `SIGNOFF PASS` at every level | A0: tile, front end and top pass (29 checks each). B0: tile, front end (29 each) and top (30) pass, frozen outline and pins among them | tile-route-3, frontend-route-2, top-route-8; b0-tile-1, b0-frontend-1, b0-top-2 | met from step-by-step runs; the clean run is open |
| Four-state reset check | no control output unknown after reset | none at any level; self-test fails as it should | `make four-state` at commit dbc241a | met |
| Scan shift simulation | every chain flushes | tile 4 chains (574, 574, 574, 572), front end 4 chains (546, 546, 546, 545), top 5 chains (3,753, 3,753, 3,753, 3,742, 82 with the partitions' flops); self-test catches all three broken copies | `make scan-shift` on the final netlists of top-route-8 | met |
| Flat timing across the levels | setup at SS, hold at SS and FF, both modes, slew and load, boundaries within 30 ps | A0: all four sessions pass. B0: setup, hold, slew and load pass, boundaries fail (front end 48.2 ps, tiles 25.7 to 37.0 ps at SS) | `make flat-timing` on the final netlists of top-route-8; the same script on b0-top-2's | met for A0, open for B0 |
| B0 utilization of A0's outline | 55% (the check allows 0.5 points) | tile 53.8%, front end 55.3% (synthesis) | `make b0-utilization-*` | met at the front end; open at the tile, whose B0 logic fills 1.2 points less, and no logic is added to reach a size |

The tile's and the front end's figures come from their runs tile-route-3 and
frontend-route-2 at commit fb2447c, and their sign-off figures are recorded in
`runs/signoff.csv`. The top's come from run top-route-8, placed from the
scripts of commit af0d322 (top-route-7's placement) and built from the tree
stage on with those of commit 4ac0036 (`runs/top-route-8.rst`). B0's come from
b0-tile-1, b0-frontend-1 and b0-top-2 (`runs/b0-top-2.rst`). Run records are
in `runs/`.

`BUCKETS_PER_WORD` is 8, the largest accepted value, because the first
synthesis came to 79,208 cells in all, below the planned 117,000, and the
parameter can only lower it.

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

- One `make signoff` from an empty `build/` at one commit, for both revisions,
  has not completed (see Status). Until it does, the tops' sign-off is not
  shown to come from a clean rebuild, and release 1.0 is not made.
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
- Revision B0: every level is signed off, and the flat timing of B0 fails on
  the boundary spread alone (row `b0-flat-timing` in `signoff/pending`). One
  front-end port register sits on a branch net of the B0 front end's tree, 39
  ps ahead of its neighbours. The B0 partitions' tree stage now moves such a
  register to the nearest leaf net (tried on b0-frontend-1's placement, where
  it moved exactly that register), and the clean run's B0 front end took it,
  but no B0 top has been built on that front end yet. After routing, the front
  end's branch also runs 12 ps late against the registers across its ports,
  which the tree stage, balancing on placement parasitics, does not see; a
  post-route trim by threshold-voltage swaps, tried on scratch copies of
  b0-top-2, did not bring every boundary under 30 ps at both corners
  (`runs/b0-top-2.rst`). The B0 tile's logic fills 53.8% of A0's core against
  the 55% that the plan gives for the drop (the check allows 0.5 points); no
  logic is added to reach a size. In the B0 bench's case of a weight write
  made while the front end holds word 255 of a sweep, the pipe leaves no idle
  slot for 170 slots while the write crosses, so that sweep (5,552 cycles)
  does not meet the condition of the 6,000-cycle bound. The case with one idle
  slot in every 21 throughout ends in 5,402 cycles, but its write is performed
  before word 244 is swept. The specification does not promise that a sweep
  operation is taken at every idle slot, which both cases assume. Gate-level
  simulation of B0 at the top passes in b0-top-2's sign-off (gatesim, 24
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
