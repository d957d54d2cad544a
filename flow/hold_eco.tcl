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
# are taken, each to a 4 ps margin with one BUFx2 for every 9 ps, so a level that meets hold is left as routed.
# get_property gives slacks in the SDC's unit, ps.
set margin_ps 4.0
set step_ps 9.0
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
  lappend plan [list $name $count]
}
if {[llength $paths] >= $limit} {
  error "hold_eco: $limit or more endpoints miss hold in $mode, more than an ECO should mend"
}
set channel [open $build_dir/5_3_hold_$mode.txt w]
foreach entry $plan {
  puts $channel $entry
}
close $channel
puts "hold_eco: [llength $plan] endpoints planned in $mode"
