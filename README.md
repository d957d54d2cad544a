# Sunflower-ACA

Sunflower-ACA is a shared-exponent approximate counter array: a count-min
sketch of four rows for one 800 Gb/s switch pipe. Every descriptor updates a
byte and a packet counter in each row and gets back the smallest estimate of
each kind and a heavy-hitter flag 11 cycles later. At each epoch the array is
read, cleared and exported to host memory over AXI4-Stream. The block is built
in ASAP7 for a 1.25 GHz core clock as a top level (`aca_top`) with a front-end
partition (`aca_frontend`) and a row tile (`aca_tile`) placed four times,
with 35 SRAM macros.

![Placed top level](runs/aca_top.png)

The picture shows the placed top level of run top-route-2: the front end and
`u_tile0` in the north row, the top's own logic at the west end of the south
row, and `u_tile1` to `u_tile3` east of it; the north-east quarter is cut out.

## Status

Revision A0 is in its first full pass, and its RTL is frozen (see below). The
row tile and the front end are signed off: the `signoff run` of each gives
`SIGNOFF PASS` (runs tile-route-3 and frontend-route-2, 28 and 27 checks). The
top level is placed, has its clock tree and is globally routed, but its
detailed routing has not finished (run top-route-2), so the top has no
sign-off run, flat timing or scan shift figure yet. The design is not signed
off. Continuous integration (`bash .ci/run`) passes in a fresh clone at commit
2085b9c. The SDCs set no slew limit on clock paths, so the clock-pin slew is
judged by the sign-off's own clock check alone.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | bench workload | met |
| Descriptor to estimate return | 13 cycles at most | 11 | bench workload | met |
| Sweep of all 16,384 buckets | 6,000 cycles | 4,743 | bench workload | met |
| Core clock, tile, routed, setup at SS | 0.8 ns | WNS +1.6 ps | tile-route-3 | met |
| Hold, tile, routed, FF | 8 ps uncertainty | +7.9 ps func, +7.4 ps shift | tile-route-3 | met |
| Core clock, front end, routed, setup at SS | 0.8 ns | WNS +0.1 ps after the swap ECO | frontend-route-2 | met |
| Hold, front end, routed, FF | 8 ps uncertainty | +7.2 ps func, +8.6 ps shift | frontend-route-2 | met |
| Core clock, top, setup at SS | 0.8 ns | +7.2 ps at global route (hold +2.8 ps at FF) | top-route-2 | open, not yet detail-routed |
| Top clock tree across partition boundaries | 30 ps | partitions' registers within 10 ps (SS) and 25 ps (FF) of the top's, from the views | top-route-1 (tree) | open until the flat timing runs |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.1% (final databases) | tile-route-3, frontend-route-2 | met |
| Utilization of the final partitions | | tile 55.6%, front end 61.2% of the core, cells and SRAMs without fill | tile-route-3, frontend-route-2 | reported |
| Static IR drop, partition share | 1% | passes in both partitions' runs | tile-route-3, frontend-route-2 | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | not run | | open |
| DRC and LVS | no marker beyond a stock block's | tile and front end pass | tile-route-3, frontend-route-2 | met for the partitions |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | synthesis of the frozen RTL | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | floorplan check | met |
| Cells | about 117,000 planned | 83,039 (4 x 14,502 + 12,720 + 12,311) synthesized | synthesis of the frozen RTL | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | `make function` at commit f1e0fd5 | met |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make function` at commit f1e0fd5 | met, two survivors listed below |
| Mutants, tile draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | tile-route-3 | met |
| Sign-off of the partitions | `SIGNOFF PASS` | tile and front end pass | tile-route-3, frontend-route-2 | met |
| Four-state reset check | no control output unknown after reset | none at any level; self-test fails as it should | `make four-state` at commit dbc241a | met |
| Scan shift simulation | every chain flushes | tile 4 chains (574, 574, 574, 572), front end 4 chains (546, 546, 546, 545); self-test catches all three broken copies | `make scan-shift` on the final netlists | top open |
| Flat timing across the levels | setup at SS, hold at FF, both modes | not run, the top has no final netlist | | open |

The tile's and the front end's figures come from their runs tile-route-3 and
frontend-route-2 at commit fb2447c, and their sign-off figures are recorded in
`runs/signoff.csv`. The top's come from top-route-1 at commit b05de85 and
top-route-2 at commit a15469f. Run records are in `runs/`.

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

- The top level: detailed routing of top-route-1 stood at 641 violations
  after three passes of over 30 minutes each and was stopped. The placement
  density of the top was lowered from 0.60 to 0.45 (commit a15469f), but the
  first pass of top-route-2 left as many violations (6,526 against 6,463),
  so the cause of the slow passes is not yet known. The top's ECO, GDS,
  sign-off run (with the top's IR drop against 2%), flat timing and scan shift
  simulation follow it.
- At the top's global route (top-route-2) setup has +7.2 ps and hold +2.8 ps,
  which leaves little hold margin for the flat timing, where a partition's
  own hold reads a few picoseconds worse than alone.
- The swap ECO repairs setup only. A hold miss after routing would have to
  come back to the flow's margins.
- Flat timing: the script and its self-test are written, but neither has run
  on final netlists of all three levels. Only the script's mechanics were run,
  on placed netlists without parasitics.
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
