# Sunflower-ACA top level
include = "signoff/aca_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/aca_top/1_synth.v"
odb = "build/aca_top/6_final.odb"
gds = "build/aca_top/6_final.gds"

# Scan ports in functional mode carry no data; the chains run in shift
[[timing.port]]
name = "scan_*[4]"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[mode]]
name = "func"
sdc = ["constraints/func/aca_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/aca_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "aca_tile"
lef = "build/aca_tile/aca_tile.lef"
gds = "build/aca_tile/6_final.gds"
lib = { slow = "build/aca_tile/aca_tile_slow.lib", typical = "build/aca_tile/aca_tile_typical.lib", fast = "build/aca_tile/aca_tile_fast.lib" }

[[macro]]
name = "aca_frontend"
lef = "build/aca_frontend/aca_frontend.lef"
gds = "build/aca_frontend/6_final.gds"
lib = { slow = "build/aca_frontend/aca_frontend_slow.lib", typical = "build/aca_frontend/aca_frontend_typical.lib", fast = "build/aca_frontend/aca_frontend_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the physical flow after global placement"
