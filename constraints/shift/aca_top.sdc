# Top level, scan shift

# Both clocks at the shift rate, from their own ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Test controls
# Hold scan_en and scan_mode at 1, so that every flip-flop shifts and the resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Operation bit 2
# Revision A0 issues no operation above 3, so the front end ties upd_op[2] low and the tiles' pins are constant
set_case_analysis 0 [get_pins {u_tile*/upd_op[2]}]

# Derates, drivers and loads
source [file join [file dirname [info script]] .. shared.sdc]

# Port budgets, half the shift cycle on every port
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# APB side
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[4]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[4]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Core side
set core_inputs [get_ports {core_rst_n desc_* epoch_tick m_axis_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {est_* m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tdest scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Asynchronous resets
# In shift every chained flip-flop takes its scan input and scan_mode bypasses the reset synchronizers, so no
# path from the reset ports reaches a state that shifting uses, and they carry no hold or removal check
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
# Bound each reset's run by one shift cycle, as in func
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n apb_presetn}]

# Register crossings
# The chains stay in one domain, and the functional crossings pass synchronizers, so no hold check applies between the clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Bound every crossing by one shift cycle
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
