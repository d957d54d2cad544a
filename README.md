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

Revision A0 has its trial netlist and the first part of its full pass. The
RTL, the testbench, the models, the constraints and the flow through global
placement are in place at every level, and signoff's function checks pass.
The row tile is routed to GDS and has had a whole `signoff run`: 24 checks
pass, and five items stay open. The front end is in its back end and the top
level has a clock tree trial only. Nothing is signed off yet.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | bench workload | met |
| Descriptor to estimate return | 13 cycles at most | 11 | bench workload | met |
| Sweep of all 16,384 buckets | 6,000 cycles | 4,743 | bench workload | met |
| Core clock, tile, routed, setup at SS | 0.8 ns | WNS -1.7 ps (1 endpoint) | tile-route-2 | open, in signoff/pending |
| Hold, tile, routed, func at FF | 8 ps uncertainty | clean | tile-route-2 | met |
| Hold, tile, routed, shift at FF | 8 ps uncertainty | WNS -16.2 ps (45 endpoints) | tile-route-2 | open, in signoff/pending |
| Core clock, front end, SS | 0.8 ns | WNS +0.8 ps placed; -4.3 ps at global route | frontend-4, frontend-route-1 | estimate: typical SRAM views; not routed |
| Core clock, top, placed, SS | 0.8 ns | WNS +12.2 ps | top-4 | estimate, as above; on placed partition views |
| Top clock tree across partition boundaries | 30 ps | tiles within 21 ps (SS) and 10 ps (FF) of the top's registers | top-tree-1 (trial) | front end open |
| SLVT share per partition | 25% at most | tile 0%, front end 1.4% | tile-5, frontend-4 | met at placement |
| Static IR drop, partition share | 1% | tile 0.85% | tile-route-2 | met for the tile; estimate (SRAM power as stated) |
| Static IR drop, top share | 2% | not run | | open |
| DRC and LVS | no marker | tile clean | tile-route-2 | met for the tile |
| Partition utilization at RTL freeze | 51% | outlines set to 51% of the first synthesis | tile-1, frontend-1 | outlines recorded; RTL freeze not declared |
| Top channels | 10 um at most | 10 um at most | top-4, floorplan check | met |
| Cells | about 117,000 planned | 79,208 (4 x 14,251 + 9,749 + 12,455) | tile-1, frontend-3, top-3 (synthesis) | below plan; see below |
| Coverage | 90% of lines and branches | passes | function | met |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | function | met |
| Mutants, tile draw | 26 of 30, 14 of 20 in control | 23 of 30, 16 of 20 | tile-route-2 | open, in signoff/pending |

Bench, coverage and mutant figures of the top come from `make function` at
commit c796919, and the bench passes at every later commit. The tile's routed
figures come from run tile-route-2 (RTL of commit 9372763, constraints of
commit 05e0f58). The placement figures come from the runs named in
`runs/runs.csv`: tile-5 at commit 9372763, frontend-4 and top-4 at commit
c347014. Run records are in `runs/`.

`BUCKETS_PER_WORD` is 8, the largest accepted value, because the first
synthesis came to 79,208 cells in all, below the planned 117,000, and the
parameter can only lower it. The counts per level are in `runs/runs.csv` and
`doc/floorplan.rst`.

Open items:

- The tile's five open sign-off items are listed in `signoff/pending`: 1.7 ps
  of setup on the same-word loop, shift-mode hold at input-port registers, the
  scan-output drivers (fixed in the flow, not yet rebuilt), the tile's own
  mutant draw, and the figure record.
- The front end reached global routing with no overflow (setup -4.3 ps at
  SS, hold clean, run frontend-route-1) after three fixes found by its clock
  tree (runs frontend-tree-1 and -2); its detailed routing was not finished and
  it has had no sign-off run yet.
- The top level has a trial clock tree (top-tree-1) and is not routed, so no
  top-level slack, IR-drop, DRC or LVS figure exists. The estimate-return and
  AXI4-Stream registers are not yet on an early clock branch (design review
  S4).
- Not written yet: the flat timing across the levels, the scan shift
  simulation through every chain, the four-state Icarus simulation, and RTL
  freeze with the outlines in the limits.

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
| `make signoff` | every level to GDS, partitions first, then each level's `signoff run` |
| `make cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | the back-end stages of a level |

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
