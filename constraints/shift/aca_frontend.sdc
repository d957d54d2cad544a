# Front end, scan shift

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Hold scan_en and scan_mode at 1, so that every flip-flop shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derates, drivers and loads
source [file join [file dirname [info script]] .. shared.sdc]
source [file join [file dirname [info script]] .. sram.sdc]

# Port budgets, half the shift cycle on every port
# The minimums are those of the functional mode: every port but the descriptor and the scan inputs
# runs between registers of two levels, whose launching register gives at least 20 ps of
# clock-to-output at the fast corner, so those inputs take 20 ps and outputs must hold their data
# for 20 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]
# The descriptor and the scan inputs come from the top's input ports with no register between, as in
# the functional mode
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_key* desc_length* desc_class* scan_in*}]
