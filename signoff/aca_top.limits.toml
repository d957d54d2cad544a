# Sunflower-ACA top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, functional mode
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "epoch_tick"
modes = ["func"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Port budgets, scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput, return latency and sweep time from the workload run
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_return_latency_cycles"
max = 13

[[goal]]
figure = "bench_sweep_cycles"
max = 6000

# Outline at RTL freeze: the L's bounding box, 330.696 x 206.28 um (the notch of 179.874 x 98.28 um is cut from it)
[[goal]]
figure = "die_area_um2"
min = 68215.0
max = 68217.0
