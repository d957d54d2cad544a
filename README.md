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

The picture shows the placed top level of run top-4: the front end and
`u_tile0` in the north row, the top's own logic under the front end, and
`u_tile1` to `u_tile3` in the south row; the north-east quarter is cut out.

## Status

This is revision A0 after its trial netlist: the RTL, the testbench, the
models, the constraints and the flow through global placement are in place at
every level. Nothing is signed off yet. The clock trees, routing, GDS and the
whole `signoff run` of each level are the next work.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | bench workload | met |
| Descriptor to estimate return | 13 cycles at most | 11 | bench workload | met |
| Sweep of all 16,384 buckets | 6,000 cycles | 4,743 | bench workload | met |
| Core clock, tile, slow corner | 0.8 ns | WNS +2.4 ps placed | tile-5 | estimate: ideal clocks, typical SRAM views |
| Core clock, front end, slow corner | 0.8 ns | WNS +0.8 ps placed | frontend-4 | estimate, as above |
| Core clock, top, slow corner | 0.8 ns | WNS +12.2 ps placed | top-4 | estimate, as above; on placed partition views |
| Hold at the fast corner | 8 ps uncertainty | not built | | open: needs the clock trees |
| SLVT share per partition | 25% at most | tile 0%, front end 1.4% | tile-5, frontend-4 | met at placement |
| Partition utilization at RTL freeze | 51% | outlines set to 51% of the first synthesis | tile-1, frontend-1 | outlines recorded; RTL freeze not declared |
| Top channels | 10 um at most | 10 um at most | top-4, floorplan check | met |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | not run | | open |
| Cells | about 117,000 planned | 79,208 (4 x 14,251 + 9,749 + 12,455) | tile-1, frontend-3, top-3 (synthesis) | below plan; see below |
| Coverage | 90% of lines and branches | passes | signoff function | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff function | met |

Bench, coverage and mutant figures come from `make function` at commit
c796919. The placement figures come from the runs named in `runs/runs.csv`:
tile-5 at commit 9372763, frontend-4 and top-4 at commit c347014.

`BUCKETS_PER_WORD` is 8, the largest accepted value, because the first
synthesis came to 79,208 cells in all, below the planned 117,000, and the
parameter can only lower it. The counts per level are in `runs/runs.csv` and
`doc/floorplan.rst`.

Open items:

- Clock trees, routing, GDS, parasitics and the whole sign-off of every level
  are not done, so no slack, hold, IR-drop, DRC or LVS figure exists yet.
- The port registers of the estimate return and the AXI4-Stream outputs are
  meant to sit on the clock branch nearest `core_clk` (design review S4); this
  waits for the top-level clock tree.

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
