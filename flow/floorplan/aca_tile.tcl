# Row tile floorplan

source [file join [file dirname [info script]] .. common.tcl]

# Read the netlist
read_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN)
read_constraints

# Size the outline for 51% utilization
set tile_width [setting width]
set tile_height [setting height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list 0.54 0.54 [expr {$tile_width - 0.54}] [expr {$tile_height - 0.54}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stand four SRAM columns on the south edge, one for each 64-bit slice of a bank
# The fakeregfile pins are all on its west edge, so each bank's two columns face each other across the bank logic:
# the outer columns stand against the side edges (byte MY, packet R0) and the inner columns back to back in the middle.
# A column holds both deep halves of its slice, so the half select of each bit stays within the column.
set sram_width 8.36
set sram_height 33.6
set column_gap 1.08
set core_left 0.54
set core_right [expr {$tile_width - 0.54}]
set middle [expr {$tile_width / 2}]
set columns [list \
  u_byte_bank low MY $core_left \
  u_byte_bank high R0 [expr {$middle - $column_gap / 2 - $sram_width}] \
  u_packet_bank high MY [expr {$middle + $column_gap / 2}] \
  u_packet_bank low R0 [expr {$core_right - $sram_width}]]
foreach {bank slice orientation x} $columns {
  set y 0.54
  foreach half {half0 half1} {
    set sram [get_cells $bank.u_sram_${half}_$slice.u_macro]
    place_macro -macro_name [get_full_name $sram] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $sram_height}]
  }
}

# Place the pins at the north end of the west edge, grouped by interface
# Keep them on M4 alone: the M6 track offset does not survive the MX mirror of u_tile0 on the top's grid
set pin_span 24.0
set update_pins [get_ports {core_rst_n upd_op* upd_index* upd_length* upd_class* upd_random*}]
set return_pins [get_ports {ret_valid ret_bytes* ret_packets*}]
set sweep_pins [get_ports {swp_valid swp_data* ecc_corrected ecc_uncorrectable}]
set test_pins [get_ports {core_clk scan_en scan_mode scan_in* scan_out*}]
place_pins -hor_layers {M4} -ver_layers {M5} \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0 \
  -exclude top:* -exclude bottom:* -exclude right:* \
  -exclude left:0-[expr {$tile_height - $pin_span}] \
  -group_pins [port_names $update_pins] \
  -group_pins [port_names $return_pins] \
  -group_pins [port_names $sweep_pins] \
  -group_pins [port_names $test_pins]

# Cut the rows around the SRAMs and insert taps
set halo [setting halo]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_1_floorplan
