# Sunflower-ACA row tile
include = "signoff/aca_tile.limits.toml"
design = "designs/aca_tile.json"
patience = 3

[files]
synth = "build/aca_tile/1_synth.v"
odb = "build/aca_tile/6_final.odb"
gds = "build/aca_tile/6_final.gds"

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
sdc = ["constraints/func/aca_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/aca_tile.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the physical flow after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode", "upd_class"]
reason = "scan_mode only steers reset synchronizers, and the tile has none; upd_class selects the class weights of revision B0 and is kept so that both revisions have the same pins"
