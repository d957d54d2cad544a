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

Release 1.0 is commit 6ef0477: revision A0 is signed off there, from one
clean rebuild (run clean-1, `runs/clean-1.rst`) in which `signoff run
--release` gives `SIGNOFF PASS` at the tile (29 checks), the front end (29)
and the top (30) and every A0 own check passes. Release 1.0 is named by its
commit alone; the repository carries no tag.

Release 1.1, which is to sign off revision B0 from one `make signoff`, is
not made. Its release run, clean-2 (`runs/clean-2.rst`), began from an empty
`build/` in a fresh clone at commit 4df69ff at 02:55 on 2026-12-29. At the
time of writing (figures below from that run where it got to, from 4df69ff):

- Revision A0 rebuilt as released: the partitions' sign-off runs pass with
  `--record` (28 checks each) and leave `runs/signoff.csv` unchanged; the A0
  top's detailed routing repeats top-route-8's passes (5,463, 675, 384, 20,
  7, 7, 0), its swap ECO takes the same 11 cells, and its final stage reads
  +14.9 ps setup at SS and +9.2 ps hold at FF (+11.6 ps in shift). 1.0's own
  databases were not on this machine, so the byte comparison with them was not
  made; `runs/clean-2-a0.sha256` keeps this build's digests for the next one.
- The B0 front end's sign-off run fails its slack check by 0.23 ps
  (`row2_ret_bytes[5]`, setup at SS), where the flow read +0.17 ps. The swap
  ECO's 2 ps margin was no margin (given in seconds against slacks in ps).
  `eco/b0/68`, committed after the run began, fixes it: on a copy of the
  run's B0 front end the sign-off's slack check passes at +2.0 ps setup and
  +10.1 ps hold. So release 1.1 cannot be made from clean-2, and a new release
  run at a commit with `eco/b0/68` is needed.
- The B0 top's detailed routing began at 07:32, after 53 minutes waiting for
  the slots of the A0 router and of the B0 partitions' sign-off runs.
- The run will take well over six hours. The slot plan of 4df69ff left the
  machine at a load of 2 to 4 for long stretches and was steered by hand,
  which then oversubscribed it at times (`runs/clean-2.rst`, Scheduling).

Since 1.0, B0's back end has changed in its own patches (`eco/b0/64` to
`68`); A0's RTL, constraints, scripts and thread counts are as in 1.0:

- The tree stage orders each scan chain by clock leaf once the tree is built,
  and moves a chain's end off a clock gate's tree (`eco/b0/flow/scan_order.tcl`).
- The front end repairs hold with the kit's hold cells first, then with
  buffers; the tile and top use buffers alone.
- Hold repair gives the SRAM inputs 6 ps more than its 12 ps margin.
- The B0 partitions' final check is bounded at 66%, the drop's 55% plus A0's
  allowance of 11 points (`doc/floorplan.rst`, Revision B0 back end).
- The swap ECO keeps a 2 ps setup margin and works through every endpoint
  below it (`eco/b0/68`, not in clean-2).

B0 against release 1.0's B0 (the tile and front end of clean-1, the top of
b0-top-5):

| Level | Hold buffers (1.0) | Cells (1.0) | Power (1.0) | Setup SS / hold FF (1.0) | Final utilization (1.0) | Run |
|---|---|---|---|---|---|---|
| B0 tile | 370 (1,105 at the tree stage) | 2,425.3 um2 in the flow (2,451.1 at sign-off) | 83.44 mW at b0-tile-2 (83.50) | flow +1.1 / +10.7 ps (sign-off +4.2 / +7.4) | 58.1% (59.0%) | clean-2 |
| B0 front end | 622, 582 of them hold cells (1,605 at the tree stage) | 2,464.2 um2 in the flow (2,501.9 at sign-off) | 36.52 mW at b0-frontend-2 (36.96) | sign-off -0.2 / +10.1 ps; +2.0 / +10.1 ps with `eco/b0/68` (+0.3 / +9.0) | 65.98% (67.3%) | clean-2 and its copy |
| B0 top | 932 (4,055) | 2,879.7 um2 at sign-off (3,211.2) | 375.46 mW (376.51) | sign-off +20.4 / +9.4 ps (+3.2 / +5.7) | | b0-top-6 |

The B0 top's row is b0-top-6's, on the partitions of b0-tile-2 and
b0-frontend-2 (`runs/b0-top-6.rst`): its detailed routing took 6,360
markers in its first pass (b0-top-5: 7,283) and 1 h 34 min at 12 threads
(b0-top-5: 2 h). B0's flat timing on b0-top-6 fails every boundary (50.2 to
60.7 ps at SS, 32.5 to 42.5 ps at FF), worse than b0-top-5's 42.6 ps: its
ends are one top register, `u_reset_control.frontend_rst_n`, 36 ps ahead of
the top's mean, and the tiles' scan chain heads on the weight table's gated
trees. The chain-end rule above answers the second, and clean-2 is its
first routed build.

Continuous integration (`bash .ci/run`) passed in a fresh clone at commit
8aa4c8a, the first with the thread slots, with an empty HOME in about 11
minutes. The SDCs set no slew limit on clock paths, so the clock-pin slew is
judged by the sign-off's own clock check alone.

| Target | Limit | A0 (release 1.0, repeated by clean-2) | B0 | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 (bench workload) | 1 (sign-off bench, b0 levels) | met in both |
| Descriptor to estimate return | 13 cycles at most | 11 | 11 | met in both |
| Sweep of all 16,384 buckets | 6,000 cycles | 4,743 | 4,631 (one B0 case 5,552, see open items) | met in both; B0 case listed |
| Core clock, tile, routed, setup at SS | 0.8 ns | +1.6 ps | flow +1.1 ps (clean-2); sign-off pending in clean-2 | A0 met; B0 open until its release run |
| Hold, tile, routed, FF | 8 ps uncertainty | +7.7 ps func, +7.4 ps shift | flow +10.7 ps func, +9.1 ps shift (clean-2) | A0 met; B0 open until its release run |
| Core clock, front end, routed, setup at SS | 0.8 ns | +0.3 ps at sign-off | sign-off -0.23 ps (clean-2); +2.0 ps with `eco/b0/68` on a copy | A0 met; B0 missed in clean-2 |
| Hold, front end, routed, FF | 8 ps uncertainty | +7.2 ps func, +8.6 ps shift | +10.1 ps func and shift (clean-2) | met in both |
| Core clock, top, routed, setup at SS | 0.8 ns | +15.1 ps at sign-off; flat +0.5 ps | +20.4 ps at sign-off (b0-top-6); flat +3.4 ps | met in both |
| Hold, top, routed, FF | 8 ps uncertainty | +9.2 ps func, +11.6 ps shift; flat +7.7 ps func, +8.6 ps shift | +9.4 ps (b0-top-6); flat +5.2 ps | met in both |
| Port-register skew at the top | 40 ps from the mean | 10.3 ps at SS | passes in b0-top-6's sign-off | met in both |
| Top clock tree across partition boundaries | 30 ps | front end 25.3 ps, tiles 17.2 to 23.5 ps at SS; 14.2 to 22.8 ps at FF (flat) | best b0-top-5: front end 42.6 ps at SS; b0-top-6: 50.2 to 60.7 ps at SS | A0 met; B0 open (`b0-flat-timing`) |
| Slew and load across the hierarchy | the kit's limits inside every level | no cell over (flat); worst partition-pin load 6.89 fF | no cell over (flat, b0-top-6) | met in both |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.1% | the ECO took 17 tile cells and 4 front-end cells to SLVT (clean-2); the share check passes in every B0 sign-off of 1.0 | met in both |
| Utilization of the final partitions | A0's flow bound 62%, B0's 66% | tile 55.6%, front end 61.2% | tile 58.1%, front end 65.98% (clean-2) | met in both |
| B0 utilization of A0's outline | 55% (the check allows 0.5 points) | | tile 53.81%, front end 55.33% (synthesis) | open at the B0 tile (`b0-utilization`): its logic fills 1.2 points less, and none is added to reach a size |
| Static IR drop, partition share | 1% | passes in both partitions' runs | passes in both partitions' runs (clean-1) | met in both (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | 1.47% VDD, 1.11% VSS | 0.41%, 0.38% spread check (b0-top-3); sign-off IR passes (b0-top-6) | met in both (estimate) |
| DRC and LVS | no marker beyond a stock block's | pass at every level | pass at every level (clean-1, b0-top-6) | met in both |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | the same floorplan | met in both |
| Cells | about 117,000 planned | 83,039 synthesized | 90,760 (4 x 15,797 + 14,004 + 13,568, the sign-off runs' synthesis counts) | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | passes in every B0 level's sign-off | met in both |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | passes in B0's sign-off; one survivor listed | met in both |
| Sign-off | `SIGNOFF PASS` at every level | every level, `--release` too (clean-1) | every level passed in 1.0's runs; in clean-2 the B0 front end fails slack | A0 met; B0 open until its release run |
| Four-state reset check | no control output unknown after reset | none at any level | none at any level (b0-top-3) | met in both |
| Scan shift simulation | every chain flushes | 13 chains (top-route-8, clean-1) | 13 chains on b0-top-6's reordered chains | met in both |
| Flat timing across the levels | setup at SS, hold at SS and FF, both modes, slew and load, boundaries within 30 ps | all four sessions pass | setup, hold, slew and load pass; the boundaries fail | A0 met; B0 open (`b0-flat-timing`) |

The A0 figures come from tile-route-3, frontend-route-2 and top-route-8
(commits fb2447c, af0d322 and 4ac0036), rebuilt by clean-1 at 5c32a3e and
again by clean-2 at 4df69ff. The B0 figures name their runs; b0-tile-2,
b0-frontend-2 and b0-top-6 were built at 5076c04 on 2026-12-28 without
`eco/b0/66` to `68`'s later parts, and clean-2 at 4df69ff without `eco/b0/68`.
`runs/aca_top_b0_routed.png` shows b0-top-6's GDS, drawn by
`flow/layout_image.py` in its image stage.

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

- Release 1.1 is not made: revision B0 is not signed off. Its release run
  clean-2 at 4df69ff cannot give it, because its B0 front end misses setup
  at sign-off by 0.23 ps; `eco/b0/68` answers that on a copy, and a new
  release run at a commit with it is needed. Its B0 top and B0's own checks
  are recorded in `runs/clean-2.rst` as far as the run got.
- `make signoff` takes more than six hours on this machine. The two tops'
  12-thread routers can't overlap within 15 slots, and the slot queue lets no
  stage pass an earlier one of its priority, so the machine stood at a load of
  2 to 4 for long stretches of clean-2 (`runs/clean-2.rst`, Scheduling). A
  plan that meets six hours is not written.
- A0's swap ECO has the fault that `eco/b0/68` fixes in B0 (no setup margin);
  A0 stays as released, and its front end passes sign-off at +0.277 ps.
- In clean-2's B0 tile 65 hold buffers sit on flop outputs into XNOR2 gates
  of the weight logic, a group that b0-tile-2 did not have; their paths were
  not followed further.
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
| `scripts/compare_builds.py` | compares two builds' final files, or one build with a list of digests (`--digest`, `--against`) |
| `make area-LEVEL` | cell area by origin and hold buffers by path of a level's stages |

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
