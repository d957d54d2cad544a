# Front end floorplan

source [file join [file dirname [info script]] .. common.tcl]

# Read the netlist
read_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN)
read_constraints

# Size the outline for 51% utilization
set width [setting width]
set height [setting height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0.54 0.54 [expr {$width - 0.54}] [expr {$height - 0.54}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stack the report queue against the west edge at the north end, pins facing east into the report logic
set queue_height 28.0
set queue_gap 1.08
place_macro -macro_name u_report.u_queue_high.u_macro -orientation MY \
  -location [list 0.54 [expr {$height - 0.54 - $queue_height}]]
place_macro -macro_name u_report.u_queue_low.u_macro -orientation MY \
  -location [list 0.54 [expr {$height - 0.54 - 2 * $queue_height - $queue_gap}]]

# Stand the flag table against the east edge at the north end, pins facing west into the lookup logic
set flag_width 8.36
set flag_height 33.6
place_macro -macro_name u_report.u_flag_table.u_macro -orientation R0 \
  -location [list [expr {$width - 0.54 - $flag_width}] [expr {$height - 0.54 - $flag_height}]]

# Place the pins by interface, on M4 alone on the side edges to stay on the top's track grid
# Descriptor on the west edge below the queue, row 0 on the east edge facing the seam to u_tile0,
# the top logic's interfaces on the south edge under the top logic, and rows 1 to 3 east of them
set top_logic_end 20.0
set descriptor_end [expr {$height - 2 * $queue_height - $queue_gap - 3.0}]
set_io_pin_constraint -region left:1-$descriptor_end \
  -pin_names [port_names [get_ports {desc_valid desc_key* desc_length* desc_class*}]]
set_io_pin_constraint -region right:1-30 \
  -pin_names [port_names [get_ports {row0_*}]]
set_io_pin_constraint -region bottom:1-$top_logic_end \
  -pin_names [port_names [get_ports {core_clk core_rst_n est_* cfg_* sweep_* rpt_* scan_*}]]
set_io_pin_constraint -region bottom:[expr {$top_logic_end + 1}]-[expr {$width - 1}] \
  -pin_names [port_names [get_ports {upd_op* upd_length* upd_class* row1_* row2_* row3_*}]]
place_pins -hor_layers {M4} -ver_layers {M3 M5} \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0 \
  -group_pins [port_names [get_ports {desc_valid desc_key* desc_length* desc_class*}]] \
  -group_pins [port_names [get_ports {row0_*}]] \
  -group_pins [port_names [get_ports {upd_op* upd_length* upd_class*}]] \
  -group_pins [port_names [get_ports {row1_*}]] \
  -group_pins [port_names [get_ports {row2_*}]] \
  -group_pins [port_names [get_ports {row3_*}]] \
  -group_pins [port_names [get_ports {est_*}]] \
  -group_pins [port_names [get_ports {cfg_*}]] \
  -group_pins [port_names [get_ports {sweep_*}]] \
  -group_pins [port_names [get_ports {rpt_*}]]

# Cut the rows around the SRAMs and insert taps
set halo [setting halo]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_1_floorplan
