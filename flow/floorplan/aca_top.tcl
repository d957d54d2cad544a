# Top level floorplan

source [file join [file dirname [info script]] .. common.tcl]

# Read the netlist, with the partitions as macros
read_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN)
read_constraints

# Derive the L from the two rows of partitions
# A margin keeps every rail inside the die. It lies on the site grid, and in y also on the M4 track grid
# (2.16 um is 8 rows and 45 tracks), so that the M4 pins of the R0 tiles and of the mirrored u_tile0 stay on track
set row_height [setting row_height]
set channel [setting channel]
set seam [setting seam]
set strip [setting strip]
set top_logic_width [setting top_logic_width]
set tile_gap [setting tile_gap]
set margin_x 0.432
set margin_y 2.16
set tile_width [dict get $settings aca_tile width]
set frontend_width [dict get $settings aca_frontend width]
set die_width [expr {2 * $margin_x + $top_logic_width + 3 * $tile_width + 2 * $tile_gap}]
set die_height [expr {2 * $margin_y + 2 * $row_height + $channel}]
set south_row $margin_y
set north_row [expr {$margin_y + $row_height + $channel}]
set tile0_x [expr {$margin_x + $strip + $frontend_width + $seam}]
set notch_x [expr {$tile0_x + $tile_width + [setting halo]}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $north_row}]]

# Cut the notch out of the die, so that the rows and pins follow the L
set outline [list 0 0 $die_width 0 $die_width $north_row $notch_x $north_row $notch_x $die_height 0 $die_height]
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] $margin_y \
  [expr {$die_width - $margin_x}] [expr {$north_row - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$north_row - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$die_height - $margin_y}] $margin_x [expr {$die_height - $margin_y}]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# Place the partitions, u_tile0 mirrored so that its pins face the seam
set tile1_x [expr {$margin_x + $top_logic_width}]
place_macro -macro_name u_frontend -location [list [expr {$margin_x + $strip}] $north_row] -orientation R0
place_macro -macro_name u_tile0 -location [list $tile0_x $north_row] -orientation MX
place_macro -macro_name u_tile1 -location [list $tile1_x $south_row] -orientation R0
place_macro -macro_name u_tile2 -location [list [expr {$tile1_x + $tile_width + $tile_gap}] $south_row] -orientation R0
place_macro -macro_name u_tile3 -location [list [expr {$die_width - $margin_x - $tile_width}] $south_row] -orientation R0

# Spread a group of pins over a span of an edge, on whole tracks of M4 (west) or M5 (south)
# The pins are placed one by one, because place_pins stops on region constraints on a polygon die
proc place_pin_span {ports side start end} {
  set names [lsort -dictionary [port_names $ports]]
  set track 0.048
  set offset 0.012
  set pitch [expr {max(2 * $track, floor(($end - $start) / [llength $names] / $track) * $track)}]
  set position [expr {$offset + ceil(($start - $offset) / $track) * $track}]
  foreach name $names {
    if {$side eq "west"} {
      place_pin -pin_name $name -layer M4 -location [list 0.12 $position] -pin_size {0.24 0.024}
    } else {
      place_pin -pin_name $name -layer M5 -location [list $position 0.12] -pin_size {0.024 0.24}
    }
    set position [expr {$position + $pitch}]
  }
}

# Place the pins by interface
# Descriptor in front of the front end's descriptor pins, the estimate return next to the top logic,
# export, registers, clocks, resets and test on the south edge under the top logic, the epoch tick on the notch
place_pin_span [get_ports {desc_valid desc_key* desc_length* desc_class*}] west \
  [expr {$north_row + 1}] [expr {$north_row + [setting descriptor_span]}]
place_pin_span [get_ports {est_*}] west [expr {$margin_y + $row_height - 40}] [expr {$margin_y + $row_height - 1}]
place_pin_span [get_ports {m_axis_*}] south 1.0 14.0
place_pin_span [get_ports {core_clk core_rst_n scan_*}] south 14.5 18.5
place_pin_span [get_ports {apb_*}] south 19.0 [expr {$margin_x + $top_logic_width - 1}]
place_pin -pin_name epoch_tick -layer M5 -pin_size {0.024 0.24} \
  -location [list [expr {0.012 + ceil(($notch_x + 2.0) / 0.048) * 0.048}] [expr {$north_row - 0.12}]]

# Cut the rows around the partitions and insert taps
set halo [setting halo]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Keep the top's own cells out of the channels east of the top logic during global placement
# Left free, the placer drew the export capture registers and the epoch tick register 90 to 140 um east,
# beside the sweep-data pins of u_tile2 and u_tile3, onto a leaf of the register tree that arrived 58 ps
# after the mean (run top-route-2). The blockages are soft, so repair buffers may still stand in the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_x [expr {$die_width - $margin_x}]
set south_top [expr {$south_row + $row_height}]
set gap12_x [expr {$tile1_x + $tile_width}]
set gap23_x [expr {$gap12_x + $tile_gap + $tile_width}]
set seam_x [expr {$margin_x + $strip + $frontend_width}]
foreach box [list \
  [list $tile1_x $south_top $east_x $north_row] \
  [list $gap12_x $south_row [expr {$gap12_x + $tile_gap}] $south_top] \
  [list $gap23_x $south_row [expr {$gap23_x + $tile_gap}] $south_top] \
  [list $seam_x $north_row $tile0_x [expr {$north_row + $row_height}]]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

save_stage 2_1_floorplan
