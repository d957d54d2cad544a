# Row tile, functional mode

# Core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Hold scan_en and scan_mode at 0, so that the scan multiplexers and clock gates sit in their functional position
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates, drivers and loads
source [file join [file dirname [info script]] .. shared.sdc]
source [file join [file dirname [info script]] .. sram.sdc]

# Port budgets
# Every partition port but the descriptor runs between registers of two levels. The launching
# register gives at least 20 ps of clock-to-output at the fast corner, so inputs take a minimum
# delay of 20 ps and outputs must hold their data for 20 ps; the flat timing checks both sides.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Update bus and registered reset
set update_inputs [get_ports {upd_op* upd_index* upd_length* upd_class* upd_random* core_rst_n}]
set_input_delay {*}$outside -max 650 $update_inputs
set_input_delay {*}$outside -min 20 $update_inputs

# Row return
set return_outputs [get_ports {ret_valid ret_bytes* ret_packets*}]
set_output_delay {*}$outside -max 650 $return_outputs
set_output_delay {*}$outside -min -20 $return_outputs

# Sweep data and ECC events
set sweep_outputs [get_ports {swp_valid swp_data* ecc_corrected ecc_uncorrectable}]
set_output_delay {*}$outside -max 650 $sweep_outputs
set_output_delay {*}$outside -min -20 $sweep_outputs

# Scan chain links
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
