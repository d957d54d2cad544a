# Partition abstracts

source [file join [file dirname [info script]] common.tcl]

# Leave the port drivers out of the timing view
set ::env(ACA_TIMING_VIEW) 1

# Load the placed partition at one corner
set corner $::env(ACA_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
read_timing_views $corner
read_db $build_dir/3_2_place.odb
read_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the LEF once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
puts "wrote the $view view of $level"
