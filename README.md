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

The picture shows the top level's own wiring after routing (run top-route-7):
the front end and `u_tile0` in the north row, the top's logic at the west end
of the south row with `u_tile1` to `u_tile3` east of it, the row buses in the
central channel and in the channels between the tiles; the north-east quarter
is cut out. `runs/aca_top_routed.png` shows the whole GDS.

## Status

Revision A0's RTL is frozen (see below). The row tile and the front end are
signed off: the `signoff run` of each gives `SIGNOFF PASS` (runs tile-route-3
and frontend-route-2). Their timing views were written again from the same
final databases, now with a 160 ps transition limit on every input, a 10 fF
load limit on every output and the mean clock arrival at their registers.

The top level's last whole `signoff run` is on run top-route-7 (scripts at
commit af0d322, `runs/top-route-7.rst`, figures in `runs/signoff.csv`). It
gives `SIGNOFF FAIL` on electrical alone: 28 checks pass, among them slack,
clocks, ir (1.47% on VDD and 1.11% on VSS against 2%), drc, lvs, routing,
gatesim, bench, coverage and mutants. Electrical fails on five tile inputs over
the views' 160 ps (worst 174.6 ps) and one front-end output at 10.28 fF
against 10. Those nets cross `u_tile2`, where no row can take a buffer. A routed ECO
that put a buffer beside each of the 10 pins within 5% of their limits failed
in its routing (`runs/top-route-7.rst`), and the design is not signed off.
The tree stage at this commit therefore puts a buffer beside every partition
pin whose net reaches more than 20 um from it (705 pins). It was run through
global routing on a scratch copy of top-route-7's placement (setup +7.2 ps,
hold +12.0 ps, no overflow, no pin within 5% of its limit on the global
routes), but not yet routed in detail, so the top's committed scripts no
longer rebuild top-route-7's database exactly. The flat timing passes
in every mode and corner for the first time: setup +0.5 ps, hold +7.7 ps in
func and +8.6 ps in shift at FF, no cell over its slew or load limit, and every
partition boundary within 30 ps (28.4 ps at the front end at SS).

What changed at the top in this round, and why:

- Top-route-6 found, through a new slew and load check in the flat timing,
  that the row buses ran unbuffered over up to 240 um, because the
  partitions' views carried no pin limits. On top-route-4 103 cells inside the
  partitions were over the kit's 320 ps, up to 623 ps, which the top's
  sign-off, reading the views, did not see. The views now carry the limits,
  and the top repairs against them.
- The IR items that were open as `tool:` rows are closed by the grid: with M7
  at 2.7 um, half the partitions' M6 pitch, the sign-off's drop fell from
  2.30% to 1.47%.
- The top's register tree is fed from the trunk and each partition's branch
  is balanced on the mean arrival at its registers, at the worse of SS and FF.
  The front end's boundary spread went from 31.8 ps (top-route-4) and 41.6 ps
  (top-route-6) to 28.4 ps.

One `make signoff` from an empty `build/` has not been run yet, so the
partitions' rebuild at the pinned thread counts is not yet shown to repeat
their signed-off databases exactly.

Revision B0 (per-class weighted counting) is specified, reviewed
(`doc/design_review.rst`), and written as patches in `eco/b0/` that make applies
to a copy of the committed tree in `build/b0/` (`eco/b0.mk`). B0's bench passes
16 of 16 items, with 100% of 838 lines and 98.8% of branches covered and 29 of
30 mutants killed (20 of 20 in control logic); it now also covers a weight
write that waits for word 255 of a sweep, an APB reset on the edges around a
held write's turn in all four rows, and a model trace whose sweep runs through
word 255 (those figures are from a run at commit 96f5923; the B0 sign-off runs
below used the bench of commit af0d322). Every B0 level is now routed to GDS in
A0's outline and pins: the tile (b0-tile-1, setup +4.3 ps, hold +7.6 ps), the
front end (b0-frontend-1, +0.0 ps after the swap ECO, +5.1 ps) and the top
(b0-top-1, +1.1 ps, +7.9 ps). The B0 top's sign-off passes every check but
two: it fails on slack by 1.1 ps (one endpoint, from `m_axis_tready` to the export's skid register) and
on electrical (51 pins at SS, on three high-fanout nets of B0's top logic and
at eight of `u_tile3`'s inputs), and the B0 flat timing fails at SS (setup
-1.1 ps, boundary spread up to 92 ps, counted from a weight register's clock
gate, and 43 cells over their limits). The B0 top was built before the tree
stage's pin buffers. The B0 tile and the B0 front end are signed off: their sign-off runs with
`--record` give `SIGNOFF PASS` (29 checks each, the frozen outline, pins and
pin order among them). `make b0-handoff` was not run, and the B0 top is not
signed off (`runs/b0-top-1.rst`).

Continuous integration (`bash .ci/run`) last passed in a fresh clone at
commit f3be312, in 25 minutes beside three sign-off runs (19 minutes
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
| Core clock, top, routed, setup at SS | 0.8 ns | WNS +10.5 ps; flat +0.5 ps | top-route-7 | met |
| Hold, top, routed, FF | 8 ps uncertainty | +8.9 ps func, +12.1 ps shift; flat +7.7 ps func, +8.6 ps shift | top-route-7 | met |
| Port-register skew at the top | 40 ps from the mean | clocks passes | top-route-7 | met |
| Top clock tree across partition boundaries | 30 ps | front end 28.4 ps, tiles 18.2 to 23.6 ps at SS; 14.1 to 22.4 ps at FF (flat) | top-route-7 | met |
| Slew and load across the hierarchy | the kit's limits inside every level | no cell over (flat); 5 tile inputs over the views' 160 ps and 1 front-end output over 10 fF in the sign-off | top-route-7 | open at the partitions' pins |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.1% (final databases) | tile-route-3, frontend-route-2 | met |
| Utilization of the final partitions | | tile 55.6%, front end 61.2% of the core, cells and SRAMs without fill | tile-route-3, frontend-route-2 | reported |
| Static IR drop, partition share | 1% | passes in both partitions' runs | tile-route-3, frontend-route-2 | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | 1.47% VDD, 1.11% VSS | top-route-7 | met (estimate: SRAM power as stated) |
| DRC and LVS | no marker beyond a stock block's | pass at every level | tile-route-3, frontend-route-2, top-route-7 | met |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | synthesis of the frozen RTL | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | floorplan check | met |
| Cells | about 117,000 planned | 83,039 (4 x 14,502 + 12,720 + 12,311) synthesized | synthesis of the frozen RTL | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | `make function` at commit f1e0fd5 | met |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make function` at commit f1e0fd5 | met, two survivors listed below |
| Mutants, tile draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | tile-route-3 | met |
| Sign-off | `SIGNOFF PASS` at every level | A0: tile and front end pass; the top fails on electrical alone (6 partition pins), 28 checks pass. B0: tile and front end pass; the top fails on slack (-1.1 ps) and electrical | tile-route-3, frontend-route-2, top-route-7; b0-tile-1, b0-frontend-1, b0-top-1 | open at both tops |
| Four-state reset check | no control output unknown after reset | none at any level; self-test fails as it should | `make four-state` at commit dbc241a | met |
| Scan shift simulation | every chain flushes | tile 4 chains (574, 574, 574, 572), front end 4 chains (546, 546, 546, 545), top 5 chains (3,753, 3,753, 3,753, 3,742, 82 with the partitions' flops); self-test catches all three broken copies | `make scan-shift` on the final netlists of top-route-7 | met |
| Flat timing across the levels | setup at SS, hold at SS and FF, both modes, slew and load, boundaries within 30 ps | all four sessions pass; the slew and load check failed top-route-4 with 103 cells | `make flat-timing` on the final netlists of top-route-7 | met |
| B0 utilization of A0's outline | 55% (the check allows 0.5 points) | tile 53.8%, front end 55.3% (synthesis) | `make b0-utilization-*` | met at the front end; open at the tile, whose B0 logic fills 1.2 points less, and no logic is added to reach a size |

The tile's and the front end's figures come from their runs tile-route-3 and
frontend-route-2 at commit fb2447c, and their sign-off figures are recorded in
`runs/signoff.csv`. The top's come from run top-route-7, placed and routed
from the scripts of commit af0d322 (`runs/top-route-7.rst`). Run records are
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
  has not been run. Until it is, no level's sign-off is shown to come from a
  clean rebuild, and release 1.0 is not made.
- Top electrical: five tile inputs over the views' 160 ps (worst
  `u_tile3/upd_length[9]` at 174.6 ps) and one front-end output at 10.28 fF
  against 10 (run top-route-7). Repair margins of 10% (top-route-6) and 30%
  (top-route-7) at the tree stage did not bound the nets that cross
  `u_tile2`, and a routed ECO that buffered the 10 pins within 5% of their
  limits failed in its incremental routing. The tree stage now buffers every
  far-reaching partition pin beside the pin; the run that routes it (the next
  top run) has not been made.
- Top detailed routing takes 1.5 to 1.8 hours at 12 threads (five to seven
  passes, about 5,500 markers in the first), most of them M2 and M3 spacing in
  the top logic.
- `make handoff` collected A0's views with top-route-7's top, whose views and
  copies were made by hand with the same commands, because the committed tree
  stage would have rebuilt the top. B0's hand-off (`make b0-handoff`) was not
  run.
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
- Revision B0: every level is routed, and the B0 top's sign-off run fails on
  slack (-1.1 ps) and electrical, see Status. B0 must be rebuilt on the tree
  stage with pin buffers, and its top logic's high-fanout nets need the
  repair to hold a margin after routing. The B0 tile's logic fills
  53.8% of A0's core against the 55% that the plan gives for the drop (the
  check allows 0.5 points); no logic is added to reach a size. In the B0
  bench's case of a weight write made while the front end holds word 255 of
  a sweep, the pipe leaves no idle slot for 170 slots while the write
  crosses, so that sweep (5,552 cycles) does not meet the condition of the
  6,000-cycle bound. The case with one idle slot in every 21 throughout ends in
  5,402 cycles, but its write is performed before word 244 is swept. The
  specification does not promise that a sweep operation is taken at every
  idle slot, which both cases assume. Gate-level simulation of B0 at the top
  has not been run. A0's own bench fails on B0 only where it reads `ID`, which
  B0 changes; B0's bench expects the new value. One B0 mutant survives, the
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
| `make signoff` | every level to GDS, partitions first, the hand-off views, each level's `signoff run` and every own check |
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
