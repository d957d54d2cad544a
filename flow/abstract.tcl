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

# Give the clock pin the transition that the parent's tap delivers
# A BUFx8 next to the pin gives about 30 ps at SS (top-route-4), which puts the tile's registers 8 ps later
# than an ideal edge does. The other corners scale with the cells' speed.
set_input_transition [dict get {SS 30 TT 23 FF 18} $corner] [get_ports core_clk]

# Write the LEF once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
set library $build_dir/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $library

# Bound the load on each output and the transition at each input of the view
# The level is signed off with the shared constraints' 10 fF on every output, so a parent must not load a pin
# more. An input transition of at most 160 ps, half the kit's limit, leaves the pin's own wire and its first
# cell inside the limit. The writer gives pins no limits, so a parent's repair and sign-off would see none.
set max_output_ff 10
set max_input_ps 160
set channel [open $library]
set text [read $channel]
close $channel
regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;\n)} $text "\\1\\2  max_transition : $max_input_ps;\n" text
regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : output;\n)} $text "\\1\\2  max_capacitance : $max_output_ff;\n" text
set channel [open $library w]
puts -nonewline $channel $text
close $channel
puts "bounded [regexp -all {max_transition :} $text] inputs and [regexp -all {max_capacitance :} $text] outputs"

# Write the mean clock arrival at the registers, from which the level's port budgets count
# The parent balances the level's clock branch on it. The view's max_clock_tree_path is the latest register,
# about 17 ps after the mean in the tile.
set channel [open $build_dir/${level}_$view.clock w]
puts $channel [format "mean_clock_arrival_ps %.2f" [mean_clock_arrival core_clk]]
close $channel
puts "wrote the $view view of $level from $source"
