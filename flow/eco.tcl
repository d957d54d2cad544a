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

# Judge both modes on the routed parasitics
read_mode shift
report_corners 5_3_eco_before shift
set shift_hold [sta::worst_slack_cmd min]
read_mode func
report_corners 5_3_eco_before func
set plan $build_dir/5_3_eco_swaps.txt
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $shift_hold >= 0} {
  puts "eco: both modes met, the routed database stands"
  close [open $plan w]
  exit
}

# Swap the LVT cells of the worst setup paths to their SLVT twins
# The twins share footprint and pins, so the routing stands and the parasitics stay valid. Each round takes
# the worst path at the slow corner, until setup meets a small margin. The launching flop may change too,
# because a register-to-port path has little more than its clock-to-output; clock cells stay in LVT.
set db [ord::get_db]
set margin 2e-12
set swapped {}
for {set round 0} {$round < 100} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 1]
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
puts "eco: [dict size $swapped] cells swapped to SLVT"
foreach name [dict keys $swapped] {
  puts "eco: swapped $name from [dict get $swapped $name]"
}

# Check both modes after the swaps
report_corners 5_3_eco func
read_mode shift
report_corners 5_3_eco shift
set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [get_scenes $corner] $side] < 0} {
      lappend misses "shift $corner $side"
    }
  }
}
read_mode func
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [get_scenes $corner] $side] < 0} {
      lappend misses "func $corner $side"
    }
  }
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
