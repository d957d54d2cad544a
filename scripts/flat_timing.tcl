# Flat timing across the hierarchy

set project_root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize $::env(BUILD)]
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $build/flat_timing
file mkdir $out_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set instances {u_frontend aca_frontend u_tile0 aca_tile u_tile1 aca_tile u_tile2 aca_tile u_tile3 aca_tile}
set skew_limit 30.0

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# Read the cells of the corner
puts "flat: $mode mode, corner $corner"
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      fail "no single $group $vt library at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [need $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
read_liberty [need $platform_dir/lib/NLDM/fakeregfile_64x64.lib]

# Read every level's final netlist, the partitions as modules rather than timing views
foreach level {aca_tile aca_frontend aca_top} {
  read_verilog [need $build/$level/6_final.v]
}
link_design aca_top

# Annotate the top's nets and each partition copy's own
read_spef [need $build/aca_top/6_final.spef]
foreach {instance level} $instances {
  read_spef -path $instance [need $build/$level/6_final.spef]
}
puts "flat: netlists and parasitics read"

# Read the top's constraints of the mode on the built tree
set ::clock_tree_built 1
read_sdc [need $project_root/constraints/$mode/aca_top.sdc]
set_propagated_clock [all_clocks]

# Check that every path is constrained and every load annotated
set report $out_dir/${mode}_$corner.txt
set channel [open $report w]
puts $channel "Flat timing of aca_top, $mode mode, corner $corner"
close $channel
report_parasitic_annotation >> $report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops >> $report

# Worst slack of each check
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap} >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap} >> $report
report_checks -path_delay max -group_path_count 200 -format end >> $report
report_checks -path_delay min -group_path_count 200 -format end >> $report

# Find the registers on the paths through each partition's ports, on both sides
# The late and early clock arrivals at each are averaged, as the port budgets count them
proc clock_arrival_ps {clock_pin} {
  global corner
  set vertex [lindex [$clock_pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  foreach clock [dict keys $times] {
    dict for {key time} [dict get $times $clock] {
      return [list $clock [expr {$time * 1e12}]]
    }
  }
  return {}
}

proc register_clock_pin {pin} {
  set instance [$pin instance]
  foreach candidate {CLK clk wclk rclk} {
    set clock_pin [get_pins -quiet [get_full_name $instance]/$candidate]
    if {$clock_pin ne ""} {
      return $clock_pin
    }
  }
  return ""
}

sta::worst_slack_cmd max
set skew_lines [list [format "%-11s %-8s %6s %10s %10s %10s %10s %8s" partition clock registers earliest_ps latest_ps inside_ps outside_ps skew_ps]]
set skew_misses 0
foreach {instance level} $instances {
  set inside {}
  set outside {}
  foreach port [get_pins $instance/*] {
    set name [get_full_name $port]
    if {[regexp {/(core_clk|apb_pclk|scan_en|scan_mode)$} $name]} continue
    set ends [get_fanout -from $port -endpoints_only -flat]
    set starts [get_fanin -to $port -startpoints_only -flat]
    foreach pin [concat $ends $starts] {
      if {[$pin is_top_level_port]} continue
      set clock_pin [register_clock_pin $pin]
      if {$clock_pin eq ""} continue
      set pin_name [get_full_name $clock_pin]
      if {[string first $instance/ $pin_name] == 0} {
        dict set inside $pin_name $clock_pin
      } else {
        dict set outside $pin_name $clock_pin
      }
    }
  }
  set by_clock {}
  foreach side {inside outside} {
    dict for {pin_name clock_pin} [set $side] {
      set found [clock_arrival_ps $clock_pin]
      if {$found eq ""} continue
      lassign $found clock time
      dict lappend by_clock $clock [list $side $time]
    }
  }
  dict for {clock entries} $by_clock {
    set times [lmap entry $entries {lindex $entry 1}]
    set inside_times [lmap entry $entries {expr {[lindex $entry 0] eq "inside" ? [lindex $entry 1] : [continue]}}]
    set outside_times [lmap entry $entries {expr {[lindex $entry 0] eq "outside" ? [lindex $entry 1] : [continue]}}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    set inside_mean [expr {[llength $inside_times] ? [tcl::mathop::+ {*}$inside_times] / [llength $inside_times] : 0.0}]
    set outside_mean [expr {[llength $outside_times] ? [tcl::mathop::+ {*}$outside_times] / [llength $outside_times] : 0.0}]
    lappend skew_lines [format "%-11s %-8s %6d %10.1f %10.1f %10.1f %10.1f %8.1f" $instance $clock [llength $times] \
      $earliest $latest $inside_mean $outside_mean $skew]
    if {$skew > $skew_limit} {
      incr skew_misses
    }
  }
  if {![dict size $by_clock]} {
    fail "no register found on the ports of $instance"
  }
}
set channel [open $report a]
puts $channel "\nClock arrival at the registers on the paths through each partition's ports (limit $skew_limit ps)"
puts $channel [join $skew_lines "\n"]
close $channel
puts "flat: port registers across the partition boundaries\n[join $skew_lines "\n"]"

# Judge setup at the slow corner and hold at the fast one, with the other reported
set summary [format "flat: %s %s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f), %d boundaries over %.0f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns $skew_misses $skew_limit]
set channel [open $out_dir/summary_${mode}_$corner.txt w]
puts $channel $summary
close $channel
puts $summary
if {($corner eq "SS" && $setup < 0) || ($corner eq "FF" && $hold < 0) || $skew_misses > 0} {
  fail "$mode $corner, see $report"
}
puts "flat: PASS $mode $corner"
exit 0
