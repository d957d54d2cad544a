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

The picture shows the A0 top level's own wiring after routing (run clean-5,
the layout built at bc298d1):
the front end and `u_tile0` in the north row, the top's logic at the west end
of the south row with `u_tile1` to `u_tile3` east of it, the row buses in the
central channel and in the channels between the tiles; the north-east quarter
is cut out. `runs/aca_top_routed.png` shows the whole GDS.

## Status

Every level of both revisions gives `SIGNOFF PASS` at commit 41706ec, in run
clean-5 (`runs/clean-5.rst`): one `make signoff SIGNOFF_RECORD=--record`
that carried run clean-4's build on, redoing each stage whose inputs'
content had changed (the B0 top's, from its ECO stage on, for its new clock
ECO), and ran every level's `signoff run` and every own check of both
revisions. Every own check of both revisions passes, the B0 flat timing's
boundary spread among them; the one listed miss is the B0 tile's
utilization of A0's outline (`b0-utilization`), which its check reports as
open. The figures below come from clean-5 at 41706ec unless a row names
another run. The commit after 41706ec that records clean-5 changes only records,
documents and `signoff/pending` (its `b0-flat-timing` row removed).

| Level | Sign-off | Setup SS | Hold FF | Cell area | Power | Layout |
|---|---|---|---|---|---|---|
| A0 tile | `SIGNOFF PASS`, 28 checks | +1.6 ps | +7.7 ps | 2,178.4 um2 | 83.50 mW | built at bc298d1 (clean-3), byte for byte clean-2's |
| A0 front end | `SIGNOFF PASS`, 28 checks | +1.4 ps | +1.6 ps (`scan_in[2]` to a chain head) | 2,203.0 um2 | 37.66 mW | built at bc298d1 (clean-3) |
| A0 top | `SIGNOFF PASS`, 29 checks | +8.2 ps | +6.0 ps | 2,796.7 um2 | 376.97 mW | built at bc298d1 (clean-3) |
| B0 tile | `SIGNOFF PASS`, 29 checks | +2.8 ps | +10.7 ps | 2,385.5 um2 | 83.58 mW | built at bc298d1 (clean-3) |
| B0 front end | `SIGNOFF PASS`, 29 checks | +2.7 ps | +2.6 ps (`scan_in[2]` to a chain head) | 2,436.7 um2 | 36.69 mW | built at 7d34b25, with three hold ECO buffers |
| B0 top | `SIGNOFF PASS`, 30 checks | +2.9 ps | +9.7 ps | 2,890.2 um2 | 376.20 mW | built at 41706ec (clean-5), with the clock ECO |

At 41706ec only the B0 top's stages from its ECO stage on were redone. The
other five levels' final files equal clean-4's (`runs/clean-4-a0.sha256` and
`runs/clean-4-b0.sha256`,
compared by `scripts/compare_builds.py --against`), and
`runs/clean-5-b0.sha256` holds the digests of B0's final files.

Release 1.0 is commit 6ef0477, where revision A0 was signed off from run
clean-1 (`runs/clean-1.rst`); it carries no tag. Its front end was signed
off with a 20 ps minimum input delay at `scan_in`, which the top does not
supply: `aca_top` joins its ports `scan_in[3:0]` to the front end's
`scan_in` with no register between, and gives them 0 ps. Since 1.0:

- The front end's `scan_in` takes 0 ps minimum input delay in both modes,
  with port budget rows `scan_in*` to match in both revisions' front-end
  sign-off configurations.
- The workload run of the locked testbench measures the sweep from the tick
  with groups of 20 traffic slots and one idle slot, with `m_axis_tready`
  high, and fails if the sweep is given more than one idle slot in 21.
- CI runs revision B0 beside A0 (see below).
- Each level's ECO stage ends with a routed hold ECO (`flow/hold_eco.tcl`,
  `flow/hold_eco_apply.tcl`): one SLVT `BUFx2` in front of a register input
  for every 8 ps that it misses hold at FF, to a 1 ps margin, planned on the
  extracted parasitics of each mode, tried in its own session and stopped
  if any endpoint then misses hold or keeps less than 2 ps of setup at SS;
  the buffers are legalized and their nets routed incrementally. A level
  that meets hold stays as routed. In clean-4 it changed the B0 front end
  alone, whose three scan chain heads behind the 0 ps scan inputs missed
  hold by 4.0 to 6.0 ps at FF after routing.

Since 1.0, B0's back end has changed in its own patches (`eco/b0/64` to
`69`):

- The tree stage orders each scan chain by clock leaf once the tree is built,
  and moves a chain's end off a clock gate's tree (`eco/b0/flow/scan_order.tcl`).
- The front end repairs hold with the kit's hold cells first, then with
  buffers; the tile and top use buffers alone.
- Hold repair gives the SRAM inputs 6 ps more than its 12 ps margin.
- The B0 partitions' final check is bounded at 66%, the drop's 55% plus A0's
  allowance of 11 points (`doc/floorplan.rst`, Revision B0 back end).
- The swap ECO keeps a 2 ps setup margin and works through every endpoint
  below it (`eco/b0/68`).
- The top's routed database gets a clock ECO after its hold ECO
  (`eco/b0/69`, `eco/b0/flow/clock_eco.tcl`): a BUFx4 stage in front of
  each tile's tap, a BUFx2 for the front end's tap, and a BUFx4 leaf buffer
  beside `u_reset_control.frontend_rst_n`, which the tree builder had hung on
  a branch net one leaf stage short (`doc/floorplan.rst`, Port register
  spread).

B0's flat timing in clean-5 passes all four sessions: setup +2.9 ps at SS,
hold +9.7 ps (func) and +10.9 ps (shift) at FF, no slew or load over, and
every boundary within 30 ps: 13.2 to 18.7 ps at SS, 20.7 to 27.5 ps at FF.
In clean-4, before the clock ECO, the boundaries spread over 42.5 to
51.5 ps at SS, since the partitions' registers saw the clock 15 to 25 ps
ahead of the top's and `u_reset_control.frontend_rst_n` 44 ps ahead of the
top's mean.

CI (`bash .ci/run`, which runs `make ci`) covers both revisions: the
function run (`signoff run --only lock,design,bench` with coverage and
mutants) on each revision's top configuration, each revision's tile through
global placement with its floorplan and scan check, SLVT share and early
run, and the early runs of each revision's front end and top on their
synthesized netlists. It fails when a B0 patch no longer applies (tried at
9ef7abe with patch 21's context broken: `ci: failed`, exit 2). At acaf265
it took 936 s in a fresh clone on the idle machine and 1,233 s beside two
top sign-off runs, within the 20-minute aim; the landing's CI at acaf265
passed in 928 s. The clock pins' slew is judged by sign-off's clock check
alone, since the SDCs set no clock slew limit.

| Target | Limit | A0 | B0 | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1 (bench workload) | 1 (bench workload) | met in both |
| Descriptor to estimate return | 13 cycles at most | 11 | 11 | met in both |
| Sweep of all 16,384 buckets, one idle slot in every 21, `m_axis_tready` high | 6,000 cycles | 5,402 | 5,402 | met in both (one B0 case listed) |
| Core clock, tile, routed, setup at SS | 0.8 ns | +1.6 ps | +2.8 ps | met in both |
| Hold, tile, routed, FF | 8 ps uncertainty | +7.7 ps | +10.7 ps | met in both |
| Core clock, front end, routed, setup at SS | 0.8 ns | +1.4 ps | +2.7 ps | met in both |
| Hold, front end, routed, FF, with the 0 ps scan inputs | 8 ps uncertainty | +1.6 ps | +2.6 ps | met in both |
| Core clock and hold, top, routed | 0.8 ns, 8 ps | +8.2 ps setup, +6.0 ps hold | +2.9 ps, +9.7 ps | met in both |
| Port-register skew at the top | 40 ps from the mean | 10.5 ps at SS | 6.3 ps at SS | met in both |
| Top clock tree across partition boundaries | 30 ps | front end 26.7 ps, tiles 22.6 to 26.7 ps at SS; 15.2 to 20.8 ps at FF (flat) | front end 18.7 ps, tiles 13.2 to 16.7 ps at SS; 20.7 to 27.5 ps at FF (flat) | met in both |
| Slew and load across the hierarchy | the kit's limits inside every level | no cell over (flat) | no cell over (flat) | met in both |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.3% | tile 0.5%, front end 1.3% | met in both |
| Utilization of the final partitions | A0's flow bound 62%, B0's 66% | tile 55.6%, front end 61.2% | tile 58.1%, front end 66.0% | met |
| B0 utilization of A0's outline | 55% (the check allows 0.5 points) | | tile 53.81%, front end 55.33% (synthesis) | open at the B0 tile (`b0-utilization`): its logic fills 1.2 points less, and none is added to reach a size |
| Static IR drop, partition share | 1% | passes in both partitions' runs | passes in both partitions' runs | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | 1.47% VDD, 1.11% VSS; spread 0.38%, 0.48% | 1.47% (worst rail); spread 0.38%, 0.38% | met in both (estimate) |
| DRC and LVS | no marker beyond a stock block's | pass at every level | pass at every level | met in both |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | the same floorplan | met in both |
| Cells | about 117,000 planned | 83,039 synthesized | 90,760 (4 x 15,797 + 14,004 + 13,568, the sign-off runs' synthesis counts) | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | 100% of 838 lines, 98.8% of 336 branches | met in both |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | met in both |
| Sign-off | `SIGNOFF PASS` at every level | every level | every level | met in both |
| Four-state reset check | no control output unknown after reset | none at any level | none at any level | met in both |
| Scan shift simulation | every chain flushes | 13 chains | 13 chains | met in both |
| Flat timing across the levels | setup at SS, hold at SS and FF, both modes, slew and load, boundaries within 30 ps | all four sessions pass | all four sessions pass | met in both |

`runs/aca_top_routed.png` and `runs/aca_top_b0_routed.png` show the two
tops' GDS as clean-5 holds them, drawn by `flow/layout_image.py` in their
image stage.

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

- The B0 tile's logic fills 53.8% of A0's core against the 55% that the plan
  gives for the drop (the check allows 0.5 points), and no logic is added to
  reach a size (`b0-utilization`).
- `make signoff` from an empty `build/` takes more than six hours on this
  machine; clean-3 and clean-4 ran in three parts between 02:28 and 22:10 on
  2026-12-30. The slot counts were steered by hand in clean-3
  (`runs/clean-3.rst`, Scheduling), because a placement or final report
  holds 8 slots while it keeps one to three cores busy; they were not
  steered in clean-4's part at acaf265, and in clean-5 once, so that the B0
  top's ECO stage could start beside the four partition sign-off runs
  (`runs/clean-5.rst`, Timeline).
- A0's swap ECO has the fault that `eco/b0/68` fixes in B0 (no setup margin);
  A0 keeps it, and its front end passes sign-off at +1.4 ps.
- In clean-2's B0 tile 65 hold buffers sit on flop outputs into XNOR2 gates
  of the weight logic, a group that b0-tile-2 did not have; their paths were
  not followed further.
- Top detailed routing took 1.5 to 2.2 hours at 12 threads (five to 28
  passes, 5,400 to 6,700 markers in the first), most of them M2 and M3
  spacing in the top logic; clean-4's B0 top took 2 h 9 min and 28 passes,
  twenty of them at 2 markers. The clock ECO's incremental route of twelve
  nets went over the whole B0 top as well: 1 h 57 min at 8 threads, seven
  passes (622, 602, 602, 12, 2, 2 and 0 markers).
- The B0 clock ECO's edits were chosen on clean-4's routed B0 top, and the
  tree stage still balances the partitions' branches on placement
  parasitics, which read them about 20 ps slower than routed. A new layout
  of the B0 top needs its flat timing read again before the ECO is trusted;
  the script stops unless it finds exactly one register on a branch net,
  and the flat timing judges the result. On the top's own views after the
  ECO the tiles' mean register arrival reads 17 to 20 ps after the top's at SS,
  because a view's insertion delay is taken with a 30 ps input transition
  and reads about 8 ps slower than the same tile in the flat timing. The
  flat margin at FF is 2.5 ps (`u_tile3`, 27.5 ps against 30).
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
- Revision B0: in the B0 bench's case of a weight write made while the
  front end holds word 255 of a sweep, the pipe leaves no idle slot for 170
  slots while the write crosses, so that sweep (5,552 cycles) does not meet
  the condition of the 6,000-cycle bound. The case with one idle slot in
  every 21 throughout ends in 5,402 cycles, but its write is performed
  before word 244 is swept. The specification does not promise that a sweep
  operation is taken at every idle slot, which both cases assume. A0's own
  bench fails on B0 only where it reads `ID`, which B0 changes; B0's bench
  expects the new value. One B0 mutant of the top-level draw survives, the
  same `clear_count[5]` inversion as in A0.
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
