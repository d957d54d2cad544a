# Detailed routing

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 5_1_grt
set report_dir $build_dir/reports
file mkdir $report_dir

# Fill the rows, decap first, before the router sees them
# The placer matches the fill to its neighbours' implant, so both flavours are offered
set fill_masters {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Route in detail, on the level's layers
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -output_maze $build_dir/logs/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Stop on any violation left
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations"
if {$violations > 0} {
  write_db $build_dir/5_2_route_failed.odb
  error "detailed routing left $violations violations, see $report_dir/5_2_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  write_db $build_dir/5_2_route_failed.odb
  error "detailed routing left nets open"
}

report_design_area
save_stage 5_2_route
