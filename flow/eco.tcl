# Routed timing ECO, planned on the extracted parasitics

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 5_2_route
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Extract the routed parasitics, as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/5_3_eco_before.spef
write_spef $spef
file delete $level.totCap

# Read a mode's constraints around the extracted parasitics
# The SDC's set_load is timed wrongly until the SPEF is read again, so it is read on both sides
proc read_mode {mode} {
  global spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_tree_constraints $mode
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Judge the functional mode on the routed parasitics
# A second mode's SDC read over the first keeps the first one's exceptions, so this session times func alone
# and the final stage judges shift in a session of its own
read_mode func
report_corners 5_3_eco_before func
set plan $build_dir/5_3_eco_swaps.txt

# List the pins over the slew limit at the slow corner
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && ![llength [slew_violators]]} {
  puts "eco: func met, the routed database stands"
  close [open $plan w]
  exit
}

# Swap the LVT cells of the worst setup paths to their SLVT twins
# The twins share footprint and pins, so the routing stands and the parasitics stay valid. Each round takes
# the worst path of any group at the slow corner, until setup meets a small margin. The launching flop may change too,
# because a register-to-port path has little more than its clock-to-output; clock cells stay in LVT.
set db [ord::get_db]
set margin 2e-12
set swapped {}
for {set round 0} {$round < 100} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 1 -sort_by_slack]
  if {![llength $ends] || [get_property [lindex $ends 0] slack] >= $margin} break
  set changed 0
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(DHL|DLL|ICG|ASYNC)} $name]} continue
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    dict set swapped [$inst getName] $name
    incr changed
  }
  if {!$changed} break
}

# Swap the drivers of nets over the slew limit to their SLVT twins, which drive harder on the same footprint
foreach name [slew_violators] {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    dict set swapped [$inst getName] $master_name
  }
}
puts "eco: [dict size $swapped] cells swapped to SLVT"
foreach name [dict keys $swapped] {
  puts "eco: swapped $name from [dict get $swapped $name]"
}

# Check the functional mode after the swaps
report_corners 5_3_eco func
set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [get_scenes $corner] $side] < 0} {
      lappend misses "func $corner $side"
    }
  }
}
set slews [slew_violators]
if {[llength $slews]} {
  lappend misses "slew at [join $slews {, }]"
}
if {[llength $misses]} {
  puts "eco: still missed after the swaps: [join $misses {, }]"
}

# Write the swaps for a session of their own
# Extraction drops the router's patch wires from the database, so this one is never saved
set channel [open $plan w]
dict for {name original} $swapped {
  puts $channel [list $name [regsub {_ASAP7_75t_L$} $original {_ASAP7_75t_SL}]]
}
close $channel
