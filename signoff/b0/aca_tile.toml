# Sunflower-ACA row tile, revision B0
include = "signoff/aca_tile.limits.toml"
name = "aca_tile-b0"
design = "build/b0/designs/aca_tile.json"
patience = 3

[files]
synth = "build/b0/build/aca_tile/1_synth.v"
odb = "build/b0/build/aca_tile/6_final.odb"
gds = "build/b0/build/aca_tile/6_final.gds"

# Outline and pins of revision A0
# The top places the same tile in both revisions, so B0 keeps the die, every pin's shape and the pin order.
[frozen]
start = "build/aca_tile/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the specification holds revision B0 to the outline and pins of revision A0"

# The drop's target of 55% utilization in A0's core is judged on the synthesized netlist by
# scripts/b0_utilization.tcl, because signoff's utilisation_pct is taken from the final layout.

# Port budgets, functional mode
# Row ports run between partitions: each side keeps 150 ps, so 650 ps lie outside.
# The launching register outside gives at least 20 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.65]
output_ns = [0.0, 0.65]

# Port budgets, scan shift at 100 MHz, with the functional minimums
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["build/b0/src/constraints/func/aca_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/src/constraints/shift/aca_tile.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/src/rtl/mem/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the physical flow after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only steers reset synchronizers, and the tile has none"
