# Sunflower-ACA top level, revision B0
include = "signoff/aca_top.limits.toml"
name = "aca_top-b0"
design = "build/b0/designs/aca_top.json"
patience = 6

[files]
synth = "build/b0/build/aca_top/1_synth.v"
odb = "build/b0/build/aca_top/6_final.odb"
gds = "build/b0/build/aca_top/6_final.gds"

# Outline and pins of revision A0
# B0 stands in the same place as A0, so it keeps the L, every pin's shape and the pin order.
[frozen]
start = "build/aca_top/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the specification holds revision B0 to the outline and pins of revision A0"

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
sdc = ["build/b0/src/constraints/func/aca_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/src/constraints/shift/aca_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/src/rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/b0/src/rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "aca_tile"
lef = "build/b0/build/aca_tile/aca_tile.lef"
gds = "build/b0/build/aca_tile/6_final.gds"
lib = { slow = "build/b0/build/aca_tile/aca_tile_slow.lib", typical = "build/b0/build/aca_tile/aca_tile_typical.lib", fast = "build/b0/build/aca_tile/aca_tile_fast.lib" }
report = "build/b0/signoff/aca_tile/report.json"

[[macro]]
name = "aca_frontend"
lef = "build/b0/build/aca_frontend/aca_frontend.lef"
gds = "build/b0/build/aca_frontend/6_final.gds"
lib = { slow = "build/b0/build/aca_frontend/aca_frontend_slow.lib", typical = "build/b0/build/aca_frontend/aca_frontend_typical.lib", fast = "build/b0/build/aca_frontend/aca_frontend_fast.lib" }
report = "build/b0/signoff/aca_frontend/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the physical flow after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the registers are word addressed and every access is granted, so the interface specification ignores the byte offset and the protection type"

# Clock-domain crossings between apb_pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_core_registers.acknowledge", "u_reset_control.core_ready", "u_reset_control.u_apb_reset_sync.second_stage"]
reason = "request and acknowledge of the register handshake, the core's ready flag and the synchronized APB reset, each through a two-flop aca_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_wdata"]
to = ["u_core_registers.cfg_write", "u_core_registers.cfg_addr", "u_core_registers.cfg_wdata"]
reason = "held by the APB slave from the request until the acknowledge, and loaded on the core side only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.acknowledge_rdata"]
to = ["u_apb_slave.apb_prdata"]
reason = "held by the core registers from the acknowledge until the request falls, and loaded on the APB side only when the synchronized acknowledge arrives"

# Asynchronous resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset_sync.first_stage", "u_reset_control.u_core_reset_sync.second_stage", "u_reset_control.u_core_reset_apb_sync.first_stage", "u_reset_control.u_core_reset_apb_sync.second_stage"]
reason = "the core reset is asserted without a clock and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset_control.u_apb_reset_sync.first_stage", "u_reset_control.u_apb_reset_sync.second_stage"]
reason = "the APB reset is asserted without a clock and released through the APB domain's reset synchronizer"
