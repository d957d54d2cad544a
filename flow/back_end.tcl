# Back end session setup

source [file join [file dirname [info script]] common.tcl]

# Read the slow and the fast corner, the SRAM and partition views in both
proc read_corner_views {} {
  global build_dir
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach file [corner_libraries $kit_corner] {
      read_liberty -corner $corner $file
    }
    foreach block [split [env_or_empty BLOCKS]] {
      read_liberty -corner $corner $build_dir/../$block/${block}_$corner.lib
    }
  }
}

# Set the wire parasitics
# The platform's clock estimate is 51 ohm/um, while the tree runs on M5 at 19. M8 and M9 get the extraction
# rules' resistance, which the platform leaves at zero.
proc set_back_end_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
  set_wire_rc -clock -layer M5
}

# Load a saved stage at both corners
proc load_back_end_stage {name} {
  global build_dir
  read_corner_views
  read_db $build_dir/$name.odb
  set_back_end_rc
  set_flow_dont_use
  set_level_layers
}

# Read a mode's constraints against the built tree
# The SDC's at_mean_arrival gives the port budgets a reference pin once ::clock_tree_built is set
proc read_tree_constraints {{mode func}} {
  global project_root level
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    read_constraints
    # Time the freed test controls from the mean arrival as well, like every other input
    # Against the ideal clock they would miss hold by the whole insertion delay at every flop
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
  } else {
    read_sdc $project_root/constraints/$mode/$level.sdc
  }
  set_propagated_clock [all_clocks]
}

# Let repair reach for SLVT, as placement does, where LVT could not close setup
proc allow_slvt {} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_flow_dont_use_platform
}

proc slack_ps {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [get_scenes $corner] $side]]
}

proc tns_ps {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [get_scenes $corner] $side]]
}

# Report setup and hold at each corner, to the log and to reports/STAGE_MODE.txt
proc report_corners {stage {mode func}} {
  global build_dir
  set report_dir $build_dir/reports
  file mkdir $report_dir
  set lines [list [format "%-8s %-6s %-6s %10s %10s" mode corner check wns_ps tns_ps]]
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      lappend lines [format "%-8s %-6s %-6s %10.1f %10.1f" $mode $corner $check \
        [slack_ps $corner $side] [tns_ps $corner $side]]
    }
  }
  set summary [join $lines "\n"]
  puts "$stage:\n$summary"
  set file $report_dir/${stage}_$mode.txt
  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  foreach corner {slow fast} {
    report_checks -scenes [get_scenes $corner] -path_delay max -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} >> $file
    report_checks -scenes [get_scenes $corner] -path_delay min -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} >> $file
  }
  report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 100 -format end >> $file
  report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 100 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
