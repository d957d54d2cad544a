# Top routed ECO at the partitions' pins

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 5_3_eco
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

# Extract the routed parasitics and time func on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/5_4_eco_top_before.spef
write_spef $spef
file delete $level.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_tree_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners 5_4_eco_top_before func

# List the partition pins within 5% of their views' limits, 160 ps in and 10 fF out
# The sign-off's own extraction read 10.28 fF where this one read under 10 fF (top-route-7), so the
# pins near a limit are taken too.
proc total_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 3 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance reported for [get_full_name $net]"
  }
  return [expr {$high ne "" ? $high : $low}]
}
set margin 0.95
set targets {}
sta::worst_slack_cmd max
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set slew [get_property $pin slew_max]
      if {$slew > $margin * 160} {
        lappend targets $iterm
        puts [format "eco_top: %s slew %.1f ps" [get_full_name $pin] $slew]
      }
    } elseif {[$iterm isOutputSignal]} {
      set load [total_capacitance [get_nets -of_objects $pin]]
      if {$load > $margin * 10} {
        lappend targets $iterm
        puts [format "eco_top: %s load %.2f fF" [get_full_name $pin] $load]
      }
    }
  }
}
puts "eco_top: [llength $targets] partition pins within 5% of their limits"
if {![llength $targets]} {
  puts "eco_top: the routed database stands"
  save_stage 5_4_eco_top
  exit
}

# Put a buffer beside each such pin, outside the partition
# A net that runs over a partition has no row under it, so the repair's last buffer can stand up to
# 96 um from a tile's pin (top-route-7). A buffer beside an input leaves the long run to a cell pin, under
# the kit's limit; one beside an output takes the run off the partition's pin.
set master [$db findMaster BUFx4_ASAP7_75t_L]
set changed_nets {}
set count 0
foreach iterm $targets {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set instance_box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [ord::microns_to_dbu 1.5]
  set sides [list [list [expr {$x - [$instance_box xMin]}] west] [list [expr {[$instance_box xMax] - $x}] east] \
    [list [expr {$y - [$instance_box yMin]}] south] [list [expr {[$instance_box yMax] - $y}] north]]
  switch [lindex [lsort -integer -index 0 $sides] 0 1] {
    west {set x [expr {[$instance_box xMin] - $step}]}
    east {set x [expr {[$instance_box xMax] + $step}]}
    south {set y [expr {[$instance_box yMin] - $step}]}
    north {set y [expr {[$instance_box yMax] + $step}]}
  }
  set buffer [odb::dbInst_create $block $master eco_pin_buffer_$count]
  set new_net [odb::dbNet_create $block eco_pin_net_$count]
  incr count
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $new_net
      }
    }
    foreach port [$net getBTerms] {
      $port connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_nets $net $new_net
  puts "eco_top: buffer [$buffer getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Legalize the new buffers alone, with the fill taken out
# Every other cell is locked, so that only the new cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco_pin_buffer_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again, the old wires of the cut nets removed
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set fill_masters {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
detailed_route -output_drc $report_dir/5_4_eco_top_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco_top: $violations routing violations"
if {$violations > 0} {
  write_db $build_dir/5_4_eco_top_failed.odb
  error "the ECO's routing left $violations violations, see $report_dir/5_4_eco_top_drc.rpt"
}
if {![design_is_routed -verbose]} {
  write_db $build_dir/5_4_eco_top_failed.odb
  error "the ECO's routing left nets open"
}
save_stage 5_4_eco_top
