# Routed hold ECO, applied

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 5_3_eco
set block [ord::get_db_block]

# Take, for each endpoint, the larger buffer count of the two modes
set counts {}
set cells {}
foreach mode {func shift} {
  set channel [open $build_dir/5_3_hold_$mode.txt]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line name count cell
    dict set cells $name $cell
    if {![dict exists $counts $name] || [dict get $counts $name] < $count} {
      dict set counts $name $count
    }
  }
  close $channel
}
if {![dict size $counts]} {
  puts "hold_eco: hold met in both modes, the routed database stands"
  exit
}

# Keep every placed cell where it is, so that only the new buffers are legalized
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental

# Insert the buffers in series in front of each endpoint, next to it
set index 0
set touched {}
dict for {name count} $counts {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    incr index
    insert_buffer -buffer_cell [dict get $cells $name] -load_pins [list $pin] -location $location \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    lappend touched [$block findNet hold_eco_net_$index]
  }
  puts "hold_eco: $count buffers in front of $name"
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Reroute the nets whose pins changed
foreach net $touched {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_3_hold_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build_dir/5_3_hold_failed.odb
  error "hold_eco: detailed routing left $violations violations"
}

# Fill the rows again and save
set fill_masters {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
puts "hold_eco: $index buffers inserted"
save_stage 5_3_eco
