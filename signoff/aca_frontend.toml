# Sunflower-ACA front end
include = "signoff/aca_frontend.limits.toml"
design = "designs/aca_frontend.json"
patience = 3

[files]
synth = "build/aca_frontend/1_synth.v"
odb = "build/aca_frontend/6_final.odb"
gds = "build/aca_frontend/6_final.gds"

# Port budgets, functional mode
# The descriptor keeps the top's 320 ps plus 80 ps for its port buffers and route
# The top logic's registers sit within 100 um of these pins: 150 ps in the top and 250 ps of route
[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [-0.02, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.02, 0.40]
output_ns = [-0.02, 0.40]

[[timing.port]]
name = "sweep_*"
modes = ["func"]
input_ns = [0.02, 0.40]
output_ns = [-0.02, 0.40]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.02, 0.40]
output_ns = [-0.02, 0.40]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.02, 0.40]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.40]

# The scan chain heads come from the top's input ports scan_in[3:0] with no register between, so
# they take the top's 0 ps minimum.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.65]

# Row ports run between partitions: each side keeps 150 ps, so 650 ps lie outside.
# The launching register outside gives at least 20 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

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
sdc = ["constraints/func/aca_frontend.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/aca_frontend.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the physical flow after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only steers reset synchronizers, and the front end has none"

[[allow]]
what = "constant_output"
names = ["upd_op[2]"]
reason = "revision A0 issues no operation above 3, so bit 2 of the update operation is tied low; the pin stays so that both revisions have the same pins"
