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
commit alone; the repository carries no tag. Its front end was signed off
with a 20 ps minimum input delay at `scan_in`, which the top does not supply:
`aca_top` joins its ports `scan_in[3:0]` to the front end's `scan_in` with no
register between, and gives them 0 ps. So 1.0's front-end hold figure at its
scan chain heads rests on 20 ps that the top does not give. Only the flat
timing timed the real path, and it passed.

Neither revision is signed off on the current commit. Since 1.0:

- The front end's `scan_in` takes 0 ps minimum input delay in both modes,
  with port budget rows `scan_in*` to match in both revisions' front-end
  sign-off configurations.
- The workload run of the locked testbench measures the sweep from the tick
  with groups of 20 traffic slots and one idle slot, with `m_axis_tready`
  high, and fails if the sweep is given more than one idle slot in 21. Both
  revisions end the sweep 5,402 cycles after the tick (A0 in clean-3's A0
  partition sign-off runs, B0 in B0's function run at 5c20975).
- CI runs revision B0 beside A0 (see below).
- A routed hold ECO (`flow/hold_eco.tcl`, `flow/hold_eco_apply.tcl`, after
  the swap ECO in each level's ECO stage) puts delay buffers in front of each
  register input that still misses hold after routing, and leaves a level
  that meets hold as routed. It came after clean-3 began, so clean-3's
  layouts don't have it, and it is not yet shown to work (below).

Run clean-3 (`runs/clean-3.rst`) rebuilds both revisions from an empty
`build/` in a fresh clone at commit bc298d1, started at 02:28 on
2026-12-30. At the time of writing (figures from clean-3 at bc298d1):

| Level | Sign-off | Setup SS | Hold FF | Cells at sign-off | Notes |
|---|---|---|---|---|---|
| A0 tile | `SIGNOFF PASS`, 28 checks | +1.6 ps | +7.7 ps | 2,178.4 um2 | byte for byte clean-2's (`runs/clean-2-a0.sha256`) |
| A0 front end | `SIGNOFF PASS`, 28 checks | +1.4 ps | +1.6 ps (`scan_in[2]` to its chain head) | 2,203.0 um2 | 14 hold buffers from the scan inputs |
| A0 top | not run yet | | | | routed with no marker after 8 passes; later stages running at the time of writing |
| B0 tile | `SIGNOFF PASS`, 29 checks (utilization in A0's core open, `b0-utilization`) | +2.8 ps | +10.7 ps | 2,385.5 um2 | 58.1%; 83.58 mW |
| B0 front end | `SIGNOFF FAIL`: slack | flow +2.9 ps | -4.6 ps at three chain heads (`scan_in[0]` to `u_report.output_data[1][45]`) | | the hold ECO mends it on a copy (below) |
| B0 top | not run yet | | | | routing at the time of writing, on the B0 front end above |

The B0 front end's tree stage repaired its scan chain heads to its 12 ps
margin (`4_2_shift_hold`: 9 endpoints, 9 buffers), and routing took 16 to 18
ps from them: the heads sit on a leaf that the routed tree clocks 20 ps after
the mean arrival from which the port budgets count. The flow's own final
report reads the same miss (-4.7 ps func, -6.0 ps shift at FF). On a copy of
clean-3's B0 front end the hold ECO planned two buffers for each of the three
heads and inserted them, and its incremental route ended clean after four
passes, but the copy's final stage and sign-off were not run, so the ECO is
not yet shown to mend the miss (`runs/clean-3.rst`).

Since 1.0, B0's back end has changed in its own patches (`eco/b0/64` to
`68`):

- The tree stage orders each scan chain by clock leaf once the tree is built,
  and moves a chain's end off a clock gate's tree (`eco/b0/flow/scan_order.tcl`).
- The front end repairs hold with the kit's hold cells first, then with
  buffers; the tile and top use buffers alone.
- Hold repair gives the SRAM inputs 6 ps more than its 12 ps margin.
- The B0 partitions' final check is bounded at 66%, the drop's 55% plus A0's
  allowance of 11 points (`doc/floorplan.rst`, Revision B0 back end).
- The swap ECO keeps a 2 ps setup margin and works through every endpoint
  below it (`eco/b0/68`).

B0's last signed-off figures are release 1.0's B0 runs and b0-top-6
(`runs/b0-top-6.rst`): B0's flat timing on b0-top-6 fails every boundary
(50.2 to 60.7 ps at SS, 32.5 to 42.5 ps at FF). Its ends are one top
register, `u_reset_control.frontend_rst_n`, 36 ps ahead of the top's mean,
and the tiles' scan chain heads on the weight table's gated trees. At the
tree stage of clean-2's B0 top the top's 349 boundary registers lay within
-4.2 to +3.3 ps of the top's mean (`runs/clean-2.rst`), so the early register
arises after the tree stage or in the flat measure.

Continuous integration (`bash .ci/run`, which runs `make ci`) covers both
revisions: signoff's function run on each revision's top configuration
(lock, design, bench, coverage, mutants), each revision's tile through global
placement with the floorplan and scan check, the SLVT share and the early
run, and the early runs of each revision's front end and top on their
synthesized netlists. The steps run side by side as one make, and any
failure fails CI; on a tree in which a B0 patch no longer applies it fails
(tried at 9ef7abe with patch 21's context broken: `ci: failed`, exit 2). It
misses its 20-minute aim. B0's bench builds the locked B0 testbench into a
C++ file of 20.7 MB whose largest function has about 290,000 lines, and that
file took 28 minutes to compile in a measurement at 5c20975 (8 slots, beside
clean-3), where A0's whole bench took 3 minutes; B0's function run took 52
minutes there. The SDCs set no slew limit on clock paths, so the clock-pin
slew is judged by the sign-off's own clock check alone.

| Target | Limit | A0 | B0 | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1 (bench workload) | 1 (bench workload) | met in both |
| Descriptor to estimate return | 13 cycles at most | 11 | 11 | met in both |
| Sweep of all 16,384 buckets, one idle slot in every 21, `m_axis_tready` high | 6,000 cycles | 5,402 (clean-3, A0 partition sign-off runs) | 5,402 (B0 function run at 5c20975) | met in both (one B0 case listed) |
| Core clock, tile, routed, setup at SS | 0.8 ns | +1.6 ps (clean-3) | +2.8 ps (clean-3) | met in both |
| Hold, tile, routed, FF | 8 ps uncertainty | +7.7 ps (clean-3) | +10.7 ps (clean-3) | met in both |
| Core clock, front end, routed, setup at SS | 0.8 ns | +1.4 ps (clean-3) | flow +2.9 ps (clean-3) | A0 met; B0 sign-off fails on hold |
| Hold, front end, routed, FF, with the 0 ps scan inputs | 8 ps uncertainty | +1.6 ps (clean-3) | -4.6 ps (clean-3); hold ECO on a copy, see the run record | A0 met; B0 missed in clean-3 |
| Core clock and hold, top, routed | 0.8 ns, 8 ps | 1.0: +15.1 ps setup, +9.2 ps hold; clean-3 not yet signed off | b0-top-6: +20.4 ps, +9.4 ps; clean-3 not yet signed off | open until the tops' sign-off on the new front ends |
| Port-register skew at the top | 40 ps from the mean | 10.3 ps at SS (1.0) | passes in b0-top-6's sign-off | open with the tops |
| Top clock tree across partition boundaries | 30 ps | front end 25.3 ps, tiles 17.2 to 23.5 ps at SS (1.0, flat) | b0-top-6: 50.2 to 60.7 ps at SS | A0 open with the top; B0 open (`b0-flat-timing`) |
| Slew and load across the hierarchy | the kit's limits inside every level | no cell over (1.0, flat) | no cell over (flat, b0-top-6) | open with the tops |
| SLVT share per partition | 25% at most | passes in both A0 partitions' runs (clean-3) | passes in the B0 tile's run (clean-3) | met in both partitions' passing runs |
| Utilization of the final partitions | A0's flow bound 62%, B0's 66% | tile 56%, front end 61% (clean-3, flow) | tile 58%, front end 66% (clean-3, flow) | met |
| B0 utilization of A0's outline | 55% (the check allows 0.5 points) | | tile 53.81%, front end 55.33% (synthesis) | open at the B0 tile (`b0-utilization`): its logic fills 1.2 points less, and none is added to reach a size |
| Static IR drop, partition share | 1% | passes in both A0 partitions' runs (clean-3) | passes in both partitions' runs (clean-1) | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | 1.47% VDD, 1.11% VSS (1.0) | sign-off IR passes (b0-top-6) | open with the tops (estimate) |
| DRC and LVS | no marker beyond a stock block's | pass in both A0 partitions' runs (clean-3) | pass at every level (clean-1, b0-top-6) | open with the tops |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | the same floorplan | met in both |
| Cells | about 117,000 planned | 83,039 synthesized | 90,760 (4 x 15,797 + 14,004 + 13,568, the sign-off runs' synthesis counts) | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | passes in B0's function run at 5c20975 | met in both |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | passes in B0's function run; one survivor listed | met in both |
| Sign-off | `SIGNOFF PASS` at every level | both partitions (clean-3); the top not yet | the tile (clean-3); the front end fails hold; the top not yet | open in both |
| Four-state reset check | no control output unknown after reset | none at any level (1.0) | none at any level (b0-top-3) | RTL unchanged since; rerun with the tops |
| Scan shift simulation | every chain flushes | 13 chains (1.0) | 13 chains (b0-top-6) | rerun with the tops |
| Flat timing across the levels | setup at SS, hold at SS and FF, both modes, slew and load, boundaries within 30 ps | all four sessions pass (1.0) | setup, hold, slew and load pass; the boundaries fail (b0-top-6) | open in both until rerun; B0 `b0-flat-timing` |

Figures marked clean-3 come from that run at bc298d1; those marked 1.0 from
tile-route-3, frontend-route-2 and top-route-8 (commits fb2447c, af0d322 and
4ac0036), rebuilt by clean-1 at 5c32a3e, with the front end's old scan input
budget. b0-top-6 was built at 5076c04 on 2026-12-28, on the old budget too.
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

- Neither revision is signed off at the current commit. Run clean-3 had
  signed off both A0 partitions, and was routing both tops, when this
  session's work was committed; its build is in the machine's cache, and a
  `make signoff` there goes on from the stages already built, because each
  stage is redone only when its inputs' content changes.
- The B0 front end misses hold at sign-off by 4.6 ps at three scan chain
  heads in clean-3 (pending row `aca_frontend-b0:slack:hold/*`). The routed
  hold ECO, added after clean-3 began, is meant to mend it; on a copy it
  routed clean after four passes, but its sign-off was not run, so it is
  unproven. The B0 front end, and the B0 top on its new views, need a
  run that has a working fix.
- `make signoff` takes more than six hours on this machine. With both tops'
  routers at 7 threads side by side and stages passing a waiting one that
  doesn't fit, clean-3 had both A0 partitions signed off and both tops
  routing 3 h 10 min after its start; the slot counts were still steered by
  hand (`runs/clean-3.rst`, Scheduling), because a placement or final report
  holds 8 slots while it keeps one to three cores busy.
- CI misses its 20-minute aim, because B0's function run compiles the locked
  B0 testbench's largest C++ file for about half an hour (see Status).
- A0's swap ECO has the fault that `eco/b0/68` fixes in B0 (no setup margin);
  A0 keeps it, and its front end passes sign-off at +1.4 ps (clean-3).
- In clean-2's B0 tile 65 hold buffers sit on flop outputs into XNOR2 gates
  of the weight logic, a group that b0-tile-2 did not have; their paths were
  not followed further.
- Top detailed routing took 1.5 to 2.2 hours at 12 threads (five to seven
  passes, 5,400 to 6,700 markers in the first), most of them M2 and M3
  spacing in the top logic; at 7 threads beside the other top's router,
  clean-3's A0 top took 48 minutes for its second pass alone.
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
