# Sunflower-ACA partition aca_frontend: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeregfile_64x64 = 1.5 }

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 52.326 x 96.12 um, the frozen RTL's cells and SRAMs at 51% of the core
[[goal]]
figure = "die_area_um2"
min = 5028.6
max = 5030.6
