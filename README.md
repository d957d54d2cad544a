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

Revision A0's RTL is frozen (see below). The row tile and the front end are
signed off: the `signoff run` of each gives `SIGNOFF PASS` (runs tile-route-3
and frontend-route-2, 28 and 27 checks). The top level is routed to GDS, and
its last whole `signoff run` (run top-route-4, commit a411a49) passes 24
checks, hold, port skew, DRC and LVS among them. It fails on two slew pins at
the inputs of the buffers on `u_tile3`'s sweep-data bits 14 and 15, and its IR
drop of 2.30% is listed as a fault of the tool's model (a `tool:` row in
`signoff/pending`, with the own check `make ir-spread` at 0.33% standing in),
so the design is not signed off. Run top-route-5 repaired long nets with a
slew margin at the tree stage, but the miss only moved to another bit of the
same bus (359 ps), and its hold and clock spread were worse, so the scripts
and the build stay at top-route-4 (`runs/top-route-5.rst`). The flat timing meets setup and hold in both modes, and fails only on the
front end's boundary clock spread (31.8 ps against 30).

Revision B0 (per-class weighted counting) is specified, its plan has been
through its design review (`doc/design_review.rst`), and its RTL and bench are
written as patches in `eco/b0/` that make applies to a copy of the committed
tree in `build/b0/` (`eco/b0.mk`). Synthesized, the B0 tile fills 53.8% of
A0's outline and the B0 front end 55.3%, against the 55% of the
requirements. B0's bench passes 16 of 16 items on the B0 RTL at 11 cycles of
return latency, with 100% of 838 lines and 98.8% of branches covered and 29 of
30 mutants killed (20 of 20 in control logic). The B0 tile is routed in A0's
outline with setup +4.3 ps and hold +7.6 ps (run b0-tile-1), and its
sign-off run passes 29 checks, the frozen outline and pins among them, but
fails on `record`, because that run was made without `--record`. The B0 front
end and top are not yet laid out, so B0 is not signed off.

Continuous integration (`bash .ci/run`) last passed in a fresh clone at
commit aeb05ad (19 minutes). The SDCs set no slew limit on clock paths, so the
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
| Core clock, top, routed, setup at SS | 0.8 ns | WNS +9.5 ps; flat +0.5 ps | top-route-4 | met |
| Hold, top, routed, FF | 8 ps uncertainty | +9.0 ps; flat +7.6 ps func, +8.6 ps shift (+13.7 ps at SS) | top-route-4 | met |
| Port-register skew at the top | 40 ps from the mean | passes (epoch tick register +27 ps at global route) | top-route-4 | met |
| Top clock tree across partition boundaries | 30 ps | tiles 23.4 to 27.4 ps, front end 31.8 ps (flat, SS); all within 30 at FF | top-route-4 | open at the front end |
| SLVT share per partition | 25% at most | tile 0.6%, front end 2.1% (final databases) | tile-route-3, frontend-route-2 | met |
| Utilization of the final partitions | | tile 55.6%, front end 61.2% of the core, cells and SRAMs without fill | tile-route-3, frontend-route-2 | reported |
| Static IR drop, partition share | 1% | passes in both partitions' runs | tile-route-3, frontend-route-2 | met (estimate: SRAM power as stated) |
| Static IR drop, top share | 2% | sign-off 2.30% VDD, 2.01% VSS with each partition drawn at its straps' centres; 0.33% and 0.22% with the current spread over the straps (`make ir-spread`) | top-route-4 | open (`tool:` row) |
| DRC and LVS | no marker beyond a stock block's | pass at every level | tile-route-3, frontend-route-2, top-route-4 | met |
| Partition utilization at RTL freeze | 51% | tile 51.2%, front end 51.0% | synthesis of the frozen RTL | met |
| Top channels | 10 um at most | 9.72 um and 8.1 um | floorplan check | met |
| Cells | about 117,000 planned | 83,039 (4 x 14,502 + 12,720 + 12,311) synthesized | synthesis of the frozen RTL | below plan; see below |
| Coverage | 90% of lines and branches | 100% of 758 lines, 98.8% of 321 branches | `make function` at commit f1e0fd5 | met |
| Mutants, top-level draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make function` at commit f1e0fd5 | met, two survivors listed below |
| Mutants, tile draw | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | tile-route-3 | met |
| Sign-off | `SIGNOFF PASS` at every level | tile and front end pass; the top fails on 2 slew pins, and ir is open as a `tool:` row (24 checks pass) | tile-route-3, frontend-route-2, top-route-4 | open at the top |
| Four-state reset check | no control output unknown after reset | none at any level; self-test fails as it should | `make four-state` at commit dbc241a | met |
| Scan shift simulation | every chain flushes | tile 4 chains (574, 574, 574, 572), front end 4 chains (546, 546, 546, 545), top 5 chains (3,753, 3,753, 3,753, 3,742, 82 with the partitions' flops); self-test catches all three broken copies | `make scan-shift` on the final netlists of top-route-4 | met |
| Flat timing across the levels | setup at SS, hold at SS and FF, both modes | setup +0.5 ps func, +4,254 ps shift; hold +7.6 ps func and +8.6 ps shift at FF; every loaded net annotated; self-test catches scaled, missing and short parasitics | `make flat-timing` on the final netlists of top-route-4 | met, boundary spread open |

The tile's and the front end's figures come from their runs tile-route-3 and
frontend-route-2 at commit fb2447c, and their sign-off figures are recorded in
`runs/signoff.csv`. The top's come from run top-route-4, placed and routed
from the scripts of commit f0ec1c6, with its sign-off, flat timing, scan shift
and IR checks at commit a411a49 (`runs/top-route-4.rst`). Run records are in
`runs/`.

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

- Top slew: two pins over the 320 ps limit at SS (333.5 and 325.0 ps) at the
  inputs of `place1019` and `place1018`, which take `u_tile3`'s sweep-data bits
  14 and 15 from 146 um away (run top-route-4). The tile's output drives that
  run, so the swap ECO cannot reach it. A 15% slew margin at the tree stage
  (run top-route-5, 10 buffers on 6 nets) only moved the miss to bit 2 at
  359 ps. Placement repair puts one buffer in the channel for each of these
  nets, so the next run must bound the wire that the tile's pin drives, for
  example with a buffer placed next to each sweep-data pin of the far tiles.
- Top IR drop: 2.30% on VDD and 2.01% on VSS in the sign-off against the top's
  2%, down from 5.87% and 5.50% with a grid whose M7 and M8 straps now run at
  the partitions' 5.4 um pitch. The sign-off draws each partition's current at
  the centre of each of its M6 pin straps, and 66 to 88% of a tile's drop lies
  in the M6 between the nearest M7 strap and that node (`make ir-map`,
  `runs/aca_top_ir_drop.png`). The top's own cells read 0.27%. With each
  partition's current spread over its straps, `make ir-spread` reads 0.33% and
  0.22%, and the same script with the current lumped reproduces the sign-off's
  figures. The item stays open as a `tool:` row in `signoff/pending`, and the
  spread check stands in for it.
- Flat timing: the registers on the paths through the front end's ports,
  which include the tiles' input registers, spread over 31.8 ps at SS against
  the plan's 30 ps. The partitions' branches are padded in BUFx4 stages of
  about 26 ps, which leave the tiles about 5 ps ahead of the top's registers.
- Top detailed routing takes about 1.5 hours at 12 threads (seven passes, 5,961
  markers in the first). The grid that steps up through M5 eased the first
  pass by 9% only, so the stacked vias were not the main load; most markers
  are M2 and M3 spacing in the top logic.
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
- `make handoff` has been run for the top (top-route-4) but not yet again for
  the partitions, whose hand-off now also carries the routed database.
- Revision B0: the front end and the top are still to be laid out, and no
  B0 level has a whole sign-off figure yet. The B0 bench does not yet cover a
  weight write that the front end performs in the cycle in which the top
  withdraws it after an APB reset (the specification leaves that outcome
  open), a weight write that waits for the last operation of a sweep, or a
  sweep that reaches word 255 inside a model trace. Gate-level simulation of
  B0 has not been run. A0's own bench fails on B0 only where it reads `ID`,
  which B0 changes; B0's bench expects the new value. One B0 mutant survives,
  the same `clear_count[5]` inversion as in A0.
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
