# Partition abstracts

source [file join [file dirname [info script]] common.tcl]

# Leave the port drivers out of the timing view
set ::env(ACA_TIMING_VIEW) 1

# Load the partition at one corner, routed with its parasitics where the back end has finished it
set corner $::env(ACA_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set source $::env(ACA_VIEW_SOURCE)
read_timing_views $corner
read_db $build_dir/$source.odb
source $platform_dir/setRC.tcl
if {$source eq "6_final"} {
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  read_constraints
}

# Write the LEF once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
puts "wrote the $view view of $level from $source"
