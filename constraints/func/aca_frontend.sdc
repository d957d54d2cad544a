# Front end, functional mode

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
# Every partition port but the descriptor and the scan inputs runs between registers of two levels.
# The launching register gives at least 20 ps of clock-to-output at the fast corner, so those inputs
# take a minimum delay of 20 ps and outputs must hold their data for 20 ps; the flat timing checks
# both sides. The descriptor and the scan inputs come from the top's input ports, whose minimum is
# 0 ps, with no register between.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Descriptor from the top's port buffers
set descriptor_inputs [get_ports {desc_valid desc_key* desc_length* desc_class*}]
set_input_delay {*}$outside -max 400 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs

# Estimate return to the top's port register
# The top's registers on this side sit within 100 um of the pins, so 400 ps lie outside: 150 ps in
# the top and up to 250 ps of route.
set estimate_outputs [get_ports {est_valid est_bytes* est_packets* est_heavy}]
set_output_delay {*}$outside -max 400 $estimate_outputs
set_output_delay {*}$outside -min -20 $estimate_outputs

# Update bus to the tiles
set update_outputs [get_ports {upd_op* upd_length* upd_class* row*_upd_index* row*_upd_random*}]
set_output_delay {*}$outside -max 650 $update_outputs
set_output_delay {*}$outside -min -20 $update_outputs

# Row returns from the tiles
set return_inputs [get_ports {row*_ret_valid row*_ret_bytes* row*_ret_packets*}]
set_input_delay {*}$outside -max 650 $return_inputs
set_input_delay {*}$outside -min 20 $return_inputs

# Register access, sweep requests and reports from the top logic, with the same 400 ps outside
set control_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* sweep_valid sweep_addr* rpt_ready core_rst_n}]
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 20 $control_inputs
set control_outputs [get_ports {cfg_ready cfg_rdata* sweep_ready rpt_valid rpt_data* rpt_last}]
set_output_delay {*}$outside -max 400 $control_outputs
set_output_delay {*}$outside -min -20 $control_outputs

# Scan chain heads from the top's input ports scan_in[3:0], and chain ends to the first tile
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
