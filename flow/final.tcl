# Final views

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage [expr {[info exists ::env(ACA_ROUTED_STAGE)] ? $::env(ACA_ROUTED_STAGE) : "5_2_route"}]
set block [ord::get_db_block]

# Write the database, the DEF and the netlist
# They go out ahead of extraction, which drops the router's patches
global_connect
save_stage 6_final
write_def $build_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# Extract the parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
file delete $level.totCap

# Report the counts and the routed timing in functional mode
source [file join [file dirname [info script]] final_timing.tcl]
report_final_timing func
