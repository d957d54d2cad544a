# Routed hold ECO, planned on the extracted parasitics

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 5_3_eco
set mode $::env(ACA_MODE)

# Extract the routed parasitics, as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/5_3_hold_$mode.spef
write_spef $spef
file delete $level.totCap

# Read the mode's constraints around the extracted parasitics, on both sides as the swap ECO does
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_tree_constraints $mode
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners 5_3_hold_before $mode

# Plan delay buffers in front of every register input that misses hold at the fast corner
# The tree stage repairs hold with a 12 ps margin on placement parasitics, and routing can take more than that
# from a path into a late leaf (the front end's scan chain heads behind its 0 ps scan inputs). Only real misses
# are taken, so a level that meets hold is left as routed. Those scan heads also carry the functional mode's
# 650 ps input budget, which leaves about 21 ps of setup at the slow corner: an SLVT BUFx2 adds 8 ps at the fast
# corner and 16 ps at the slow one, where two LVT buffers took 44 ps and broke setup. get_property gives slacks
# in the SDC's unit, ps.
set buffer_cell BUFx2_ASAP7_75t_SL
set margin_ps 1.0
set step_ps 8.0
set setup_margin_ps 2.0
set limit 40
set plan {}
set paths [find_timing_paths -path_delay min -scenes [get_scenes fast] -group_path_count $limit \
  -endpoint_path_count 1 -sort_by_slack -slack_max 0]
foreach path $paths {
  set slack_ps [get_property $path slack]
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set count [expr {int(ceil(($margin_ps - $slack_ps) / $step_ps))}]
  puts [format "hold_eco: %s %.1f ps, %d buffers" $name $slack_ps $count]
  lappend plan [list $name $count $buffer_cell]
}
if {[llength $paths] >= $limit} {
  error "hold_eco: $limit or more endpoints miss hold in $mode, more than an ECO should mend"
}

# Try the plan in this session, next to each endpoint and without the new wires, and stop if it fails
# hold or takes setup below its margin at any endpoint
set index 0
foreach entry $plan {
  lassign $entry name count cell
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    incr index
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name hold_trial_$index -net_name hold_trial_net_$index
  }
}
set misses 0
foreach entry $plan {
  set pin [get_pins [lindex $entry 0]]
  set hold_ps [get_property [find_timing_paths -path_delay min -scenes [get_scenes fast] -to $pin] slack]
  set setup_ps [get_property [find_timing_paths -path_delay max -scenes [get_scenes slow] -to $pin] slack]
  puts [format "hold_eco: %s planned, hold %.1f ps fast, setup %.1f ps slow" [lindex $entry 0] $hold_ps $setup_ps]
  if {$hold_ps < 0 || $setup_ps < $setup_margin_ps} {
    incr misses
  }
}
if {$misses} {
  error "hold_eco: the plan leaves $misses endpoints short of hold or of the setup margin in $mode"
}

# Save the plan
set channel [open $build_dir/5_3_hold_$mode.txt w]
foreach entry $plan {
  puts $channel $entry
}
close $channel
puts "hold_eco: [llength $plan] endpoints planned in $mode"
