# Placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_scan
set_level_layers

# Place globally, timing driven
global_placement -timing_driven -density [setting density]

# Stitch the chains by location
source [file join [file dirname [info script]] stitch.tcl]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup in LVT with a margin for the next legalization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Let repair reach for SLVT only where LVT could not close
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_flow_dont_use_platform
  repair_timing -setup -setup_margin 10 -repair_tns 100
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Report the placed timing at the slow corner
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -max > $report_dir/3_place_wns.txt
report_tns -max > $report_dir/3_place_tns.txt
report_worst_slack -min > $report_dir/3_place_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/3_place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/3_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.txt
report_worst_slack -max
report_tns -max
report_design_area

save_stage 3_2_place
