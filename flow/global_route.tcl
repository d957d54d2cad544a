# Global routing

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 4_cts
estimate_parasitics -placement
read_tree_constraints
set report_dir $build_dir/reports
file mkdir $report_dir

# Hold back routing capacity
# M2 also carries the cells' pin access, so it keeps the largest share free
set top_layer [setting top_layer]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.2

# Route globally, and stop on overflow
# Without -allow_congestion the router fails on any overflow left after its iterations
pin_access
if {[catch {global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "global routing left overflow, see $report_dir/5_1_congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_corners 5_1_grt_before

# Repair slew, capacitance, setup and hold on the global routes
repair_design
repair_timing -setup_margin 5 -hold_margin 12 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0} {
  allow_slvt
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 12 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose

report_corners 5_1_grt
report_design_area
save_stage 5_1_grt
