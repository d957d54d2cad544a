# Routed timing of one mode

# Count the cells, without fill, decap and taps
proc report_counts {} {
  global build_dir
  set logic 0
  set area 0.0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr fill
      continue
    }
    incr logic
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set line [format "cells %d (fill, decap and taps %d), area %.1f um2" $logic $fill $area]
  puts "final: $line"
  set channel [open $build_dir/reports/6_final_counts.txt w]
  puts $channel $line
  close $channel
  report_design_area
}

# Read the SPEF for each corner around the mode's constraints
# The SDC's set_load is timed wrongly until the SPEF is read again, so it is read twice
proc report_final_timing {mode} {
  global build_dir
  foreach pass {constraints loads} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/6_final.spef
    }
    if {$pass eq "constraints"} {
      read_tree_constraints $mode
    }
  }
  report_counts
  report_corners 6_final $mode
}
