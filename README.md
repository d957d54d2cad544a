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

The picture shows the top level's own wiring after routing (run top-route-2):
the front end and `u_tile0` in the north row, the top's logic at the west end
of the south row with `u_tile1` to `u_tile3` east of it, the row buses in the
central channel and in the channels between the tiles; the north-east quarter
is cut out. `runs/aca_top_routed.png` shows the whole GDS.

## Status

Revision A0 has been through its first full pass, and its RTL is frozen (see
below). The row tile and the front end are signed off: the `signoff run` of
each gives `SIGNOFF PASS` (runs tile-route-3 and frontend-route-2, 28 and 27
checks). The top level is routed to GDS with no violation and its whole
`signoff run` was made (run top-route-2 at commit 5dfabc5): it fails on
one hold path, one removal check in shift mode, the port-register skew of the
epoch tick register, the static IR drop and the V6 spacing of the top grid's
vias, so the design is not signed off.
The open items are listed below and in `signoff/pending`. The next top run,
top-route-3, has the first fixes for them in the scripts (the top's cells held
in its rows, a cut pitch on the grid's stacked vias, the shift SDC's reset
exception) and has reached global routing with setup +6.0 ps at SS and hold
+12.0 ps at FF; it has no sign-off figure yet. Continuous integration
(`bash .ci/run`) passes in a fresh clone at commit 6687888 (20 minutes). The
SDCs set no slew limit on clock paths, so the clock-pin slew is judged by the
sign-off's own clock check alone.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | bench workload | met |
| Descriptor to estimate return | 13 cycles at most | 11 | bench workload | met |
| Sweep of all 16,384 buckets | 6,000 cycles | 4,743 | bench workload | met |
| Core clock, tile, routed, setup at SS | 0.8 ns | WNS +1.6 ps | tile-route-3 | met |
| Hold, tile, routed, FF | 8 ps uncertainty | +7.9 ps func, +7.4 ps shift | tile-route-3 | met |
| Core clock, front end, routed, setup at SS | 0.8 ns | WNS +0.1 ps after the swap ECO | frontend-route-2 | met |
| Hold, front end, routed, FF | 8 ps uncertainty | +7.2 ps func, +8.6 ps shift | frontend-route-2 | met |
| Core clock, top, routed, setup at SS | 0.8 ns | WNS +12.4 ps after the swap ECO; flat +0.5 ps | top-route-2 | met |
| Hold, top, routed, FF | 8 ps uncertainty | -7.8 ps func and shift (1 scan link); flat -7.8 ps func, -3.9 ps shift | top-route-2 | open |
| Port-register skew at the top | 40 ps from the mean | 58.6 ps at the epoch tick register | top-route-2 | open |
| Top clock tree across partition boundaries | 30 ps | port registers of each boundary within 39 to 86 ps (flat, SS) | top-route-2 | open |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.1% (final databases) | tile-route-3, frontend-route-2 | met |
| Utilization of the final partitions | | tile 55.6%, front end 61.2% of the core, cells and SRAMs without fill | tile-route-3, frontend-route-2 | reported |
| Static IR drop, partition share | 1% | passes in both partitions' runs | tile-route-3, frontend-route-2 | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | 5.87% VDD, 5.50% VSS (each partition drawn at one node) | top-route-2 | open |
| DRC and LVS | no marker beyond a stock block's | tile and front end pass; top 17,483 V6 spacing markers in its grid's via arrays (the other judged rules pass), LVS passes | tile-route-3, frontend-route-2, top-route-2 | open at the top |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | synthesis of the frozen RTL | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | floorplan check | met |
| Cells | about 117,000 planned | 83,039 (4 x 14,502 + 12,720 + 12,311) synthesized | synthesis of the frozen RTL | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | `make function` at commit f1e0fd5 | met |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make function` at commit f1e0fd5 | met, two survivors listed below |
| Mutants, tile draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | tile-route-3 | met |
| Sign-off | `SIGNOFF PASS` at every level | tile and front end pass; the top fails on slack, clocks, ir and drc (25 checks pass) | tile-route-3, frontend-route-2, top-route-2 | open at the top |
| Four-state reset check | no control output unknown after reset | none at any level; self-test fails as it should | `make four-state` at commit dbc241a | met |
| Scan shift simulation | every chain flushes | tile 4 chains (574, 574, 574, 572), front end 4 chains (546, 546, 546, 545), top 5 chains (3,753, 3,753, 3,753, 3,742, 82 with the partitions' flops); self-test catches all three broken copies | `make scan-shift` on the final netlists of top-route-2 | met |
| Flat timing across the levels | setup at SS, hold at FF, both modes | setup met (func +0.5 ps, shift +4,263 ps); hold -7.8 ps func, -3.9 ps shift at FF; self-test catches the scaled parasitics | `make flat-timing` on the final netlists of top-route-2 | open |

The tile's and the front end's figures come from their runs tile-route-3 and
frontend-route-2 at commit fb2447c, and their sign-off figures are recorded in
`runs/signoff.csv`. The top's come from run top-route-2, placed and routed at commit a15469f,
with its ECO, final database, flat timing, scan shift and sign-off run at
commit 5dfabc5. Top-route-3 ran from the scripts of the commit that adds its
record, `runs/top-route-3.rst`. Run records are in `runs/`.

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

- Top hold, port skew and flat boundary skew (run top-route-2). One leaf of the
  top's register tree clocks the epoch tick register and twenty export capture
  registers that were placed 90 to 140 um east of the top logic, next to the
  sweep-data pins of `u_tile2` and `u_tile3`. Its parent drives it over 45.7 fF
  from the top logic, so it arrives late: 58.6 ps after the mean at the tick
  register (limit 40), 90 ps after the export entries' gated clock at the
  scan link that misses hold by 7.8 ps, and 39 to 86 ps of spread at each
  partition boundary in the flat timing (limit 30). Run top-route-3 holds the
  top's cells in its own rows with soft blockages, and its hold keeps 12 ps
  at global route, but the epoch tick register still follows its pin into
  the central channel, and its clock arrives 517 ps at SS there, so it needs a
  fixed place in the top logic or a branch of the tree of its own. The routed
  swap ECO repairs setup and slew only.
- Top shift mode: the core reset's removal check at its synchronizer misses by
  0.1 ps in top-route-2, whose shift SDC kept the hold check on the reset
  ports. The shift SDC now removes it, as the func SDC does (see the
  exceptions in `doc/floorplan.rst`), from top-route-3 on, which has not
  reached sign-off.
- Top IR drop: 5.87% on VDD and 5.50% on VSS against 2%. The sign-off draws
  each partition's power at one node near its centre, and the worst of the
  top's own cells reads 2.7% in the central channel above `u_tile1`. How much
  is the one-node model and how much the top grid over the partitions (M7
  straps every 10.8 um, joined to the partitions' M6 straps) is not yet
  known. The partitions' own drops pass against 1%.
- Top detailed routing took 1 h 38 min at 14 threads. The top's grid joins
  its M2 rails to the M7 straps with stacked vias of the strap's width, which
  leaves six times the V2 shapes of a tile, and the router's markers were 1.4
  times denser under the strap pairs. A grid that steps up through narrow M5
  straps over the top's rows is the planned change.
- Top DRC: 17,483 V6 spacing markers in the power grid's via arrays, 90% of
  them under the M7 strap pairs, in the stacked vias from the M2 rails, which
  had no cut pitch of their own, and the rest in the seam and the channels
  beside the partitions. Top-route-3 gives those vias a cut pitch of
  0.078 um; its GDS is not yet made.
- The flat timing reads 623 drivers without parasitics, and it has only been
  judged on this one run; the figures above name it.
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
