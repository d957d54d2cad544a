# Sunflower-ACA row tile
include = "signoff/aca_tile.limits.toml"
design = "designs/aca_tile.json"
patience = 3

[files]
synth = "build/aca_tile/1_synth.v"
odb = "build/aca_tile/6_final.odb"
gds = "build/aca_tile/6_final.gds"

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
