# Derates, drivers and loads

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive every input from a port buffer
# The timing views are written without the driver, because write_timing_model adds its delay to every arc
if {![info exists ::env(ACA_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Load every output
set_load 10 [all_outputs]
