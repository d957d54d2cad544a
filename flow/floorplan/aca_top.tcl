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

# Hold the epoch tick register and the sweep capture registers at the east edge of the top logic
# Left to the placer, they followed their pins 90 to 140 um into the channels, onto a late leaf of the
# register tree (run top-route-2). Fixed here, they sit on the top logic's own leaves, and the long runs
# from the notch pin and from the tiles' sweep pins are buffered by repair instead. They become scan flops
# here because the scan stage recreates every plain flop unplaced.
set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set site_height 0.27
set scan_enable [$block findNet scan_en]
proc hold_scan_flop {inst x y} {
  global db block site_width site_height scan_enable margin_x margin_y
  set row_index [expr {round(($y - $margin_y) / $site_height)}]
  set y [expr {$margin_y + $row_index * $site_height}]
  set orientation [expr {$row_index % 2 ? "MX" : "R0"}]
  regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  set x [expr {$margin_x + round(($x - $margin_x) / $site_width) * $site_width}]
  $flop setOrient $orientation
  while 1 {
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set box [$flop getBBox]
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $flop || ![$other isPlaced] || [[$other getMaster] isBlock]} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set clear 0
        break
      }
    }
    if {$clear} break
    set x [expr {$x + $site_width}]
  }
  $flop setPlacementStatus FIRM
  return $flop
}

# Place the capture registers four columns wide, one per row tile, on every other row
foreach inst [$block getInsts] {
  if {![regexp {^u_export\.capture_data\\\[([0-9]+)\\\]} [$inst getName] -> bit]} continue
  set tile [expr {$bit / 16}]
  set row [expr {$bit % 16}]
  hold_scan_flop $inst [expr {43.2 + 2.7 * $tile}] [expr {91.26 + 0.54 * $row}]
}
hold_scan_flop [$block findInst {u_epoch_control.tick_pin$_DFF_P_}] 54.0 100.17
set held [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}] {capture_data|tick_pin}]]
puts "floorplan: $held registers held in the top logic"
if {$held != 65} {
  error "floorplan: expected 65 held registers, found $held"
}

# Keep the top's own cells out of the channels east of the top logic during global placement
# Left free, the placer drew the export capture registers and the epoch tick register 90 to 140 um east,
# beside the sweep-data pins of u_tile2 and u_tile3, onto a leaf of the register tree that arrived 58 ps
# after the mean (run top-route-2). The blockages are soft, so repair buffers may still stand in the channels.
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
