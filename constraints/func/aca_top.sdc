# Top level, functional mode

# Core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Test controls
# Hold scan_en and scan_mode at 0, so that the scan multiplexers, clock gates and reset bypasses sit in their functional position
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Operation bit 2
# Revision A0 issues no operation above 3, so the front end ties upd_op[2] low and the tiles' pins are constant
set_case_analysis 0 [get_pins {u_tile*/upd_op[2]}]

# Derates, drivers and loads
source [file join [file dirname [info script]] .. shared.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Descriptor
set descriptor_inputs [get_ports {desc_valid desc_key* desc_length* desc_class*}]
set_input_delay {*}$core_outside -max 320 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs

# Estimate return
set estimate_outputs [get_ports {est_valid est_bytes* est_packets* est_heavy}]
set_output_delay {*}$core_outside -max 360 $estimate_outputs
set_output_delay {*}$core_outside -min 0 $estimate_outputs

# Epoch tick
set_input_delay {*}$core_outside -max 280 [get_ports epoch_tick]
set_input_delay {*}$core_outside -min 0 [get_ports epoch_tick]

# Export stream
set_input_delay {*}$core_outside -max 440 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set export_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tdest}]
set_output_delay {*}$core_outside -max 440 $export_outputs
set_output_delay {*}$core_outside -min 0 $export_outputs

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, half a cycle of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[4]}]

# Asynchronous resets
# The resets are asserted without a clock and released through reset synchronizers, so they carry no hold check
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
# Bound each reset's run to its synchronizers by one core cycle, so that assertion reaches both domains within a cycle
set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n apb_presetn}]

# Register crossings
# Requests and acknowledges pass two-flop synchronizers while address, data and direction are held, so no hold check applies
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Bound every crossing by one core cycle, so that held data settles before its synchronized request or acknowledge
set_max_delay -ignore_clock_latency 800 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
