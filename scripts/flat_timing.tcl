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

# Read a SPEF whole, which must count capacitance in pF
proc read_text {path} {
  set channel [open [need $path]]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    fail "$path does not give capacitance in pF"
  }
  return $text
}

# Map each net of a SPEF to its total capacitance, under the netlist's name of the net
proc spef_capacitance {text} {
  set names {}
  foreach {match key name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $text] {
    dict set names $key $name
  }
  set totals {}
  foreach {match name total} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)} $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set totals [string map {\\ ""} $name] $total
  }
  return $totals
}

# Move each coupling capacitor on a port node of the net to ground on that node
# OpenSTA drops these when the SPEF is read with -path, which left 585 nets across the partition
# pins of top-route-2 short of 41.9 fF. read_spef grounds every coupling capacitor at a factor of 1,
# so the copy times exactly as the extraction does.
proc ground_port_couplings {text} {
  set moved 0
  set blocks {}
  foreach block [split [string map [list "\n*D_NET " \x01] $text] \x01] {
    if {[string first "\n*P " $block] < 0} {
      lappend blocks $block
      continue
    }
    set ports {}
    set section ""
    set lines {}
    foreach line [split $block \n] {
      if {[string match {\*P *} $line]} {
        dict set ports [lindex [split $line " "] 1] 1
      } elseif {[string match {\*CAP*} $line]} {
        set section cap
      } elseif {[string match {\**} $line]} {
        set section ""
      } elseif {$section eq "cap"} {
        set fields [split $line " "]
        if {[llength $fields] == 4} {
          lassign $fields id first second value
          foreach node [list $first $second] {
            if {[dict exists $ports $node]} {
              set line "$id $node $value"
              incr moved
              break
            }
          }
        }
      }
      lappend lines $line
    }
    lappend blocks [join $lines \n]
  }
  return [list $moved [join $blocks "\n*D_NET "]]
}

# Annotate the top's nets first, so that each partition copy's port nets join them at its pins
set text [read_text $build/aca_top/6_final.spef]
set extracted [spef_capacitance $text]
read_spef $build/aca_top/6_final.spef
foreach level {aca_tile aca_frontend} {
  set text [read_text $build/$level/6_final.spef]
  dict set level_totals $level [spef_capacitance $text]
  lassign [ground_port_couplings $text] moved text
  set copy $out_dir/${mode}_${corner}_$level.spef
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  dict set copies $level $copy
  puts "flat: $level, $moved coupling capacitors on port nodes grounded"
}
unset text
foreach {instance level} $instances {
  read_spef -path $instance [dict get $copies $level]
  dict for {name total} [dict get $level_totals $level] {
    dict set extracted $instance/$name $total
  }
}
file delete {*}[dict values $copies]
puts "flat: netlists and parasitics read"

# Count the port budgets from the top's own registers, as the top's sign-off does
# With the partitions as macros, the budgets' mean clock arrival leaves their registers out. Flat, they would
# join it and move the reference about 60 ps earlier, so the procedures that the SDC sources are narrowed
# to the top's registers as soon as it has sourced them.
proc narrow_to_top_registers {command code result operation} {
  if {![string match "*sdc.tcl*" $command] || [info commands ::clock_arrival::all_latencies] ne ""} return
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {args} {
    dict map {clock pins} [::clock_arrival::all_latencies {*}$args] {
      dict filter $pins script {pin corners} {
        expr {![regexp {^(u_tile[0-3]|u_frontend)/} [sta::get_full_name $pin]]}
      }
    }
  }
  puts "flat: port budgets count from the top's own registers"
}
trace add execution source leave narrow_to_top_registers

# Read the top's constraints of the mode on the built tree
set ::clock_tree_built 1
read_sdc [need $project_root/constraints/$mode/aca_top.sdc]
trace remove execution source leave narrow_to_top_registers
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  puts "flat: FAIL the top's constraints never sourced the port budget procedures"
  exit 1
}
set_propagated_clock [all_clocks]

# Start the report
set report $out_dir/${mode}_$corner.txt
set channel [open $report w]
puts $channel "Flat timing of aca_top, $mode mode, corner $corner"
close $channel

# Count the leaf loads and output ports on the whole net of a pin, across the hierarchy
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Name the first few of a list
proc some {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

# Read the drivers that the reader left without parasitics, whole or in part
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set counts {}
set section ""
foreach line [split [string trimright $annotation \n] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend $section $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    fail "unparsed line of the parasitic annotation report: $line"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated] ||
    [dict get $counts partial] != [llength $partial]} {
  fail "parasitic annotation report does not list the drivers it counts"
}

# Sort the unannotated drivers into those with loads and those without
set unloaded {}
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin_arg driver $name error]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is not in the netlist"
  }
  if {[load_count $pin]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}

# Compare each net's wire capacitance with the sum of its extracted parts at every level
set scene [sta::cmd_scene]
set parts {}
set found {}
set annotated {}
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set top_name [get_full_name [$net highest_connected_net]]
  if {[dict exists $extracted $name]} {
    dict set found $name 1
    set sum [expr {[dict exists $parts $top_name] ? [dict get $parts $top_name] : 0.0}]
    dict set parts $top_name [expr {$sum + [dict get $extracted $name]}]
  }
  if {$top_name eq $name} {
    dict set annotated $name [list [expr {[$net wire_capacitance $scene max] * 1e12}] \
      [expr {[$net pin_capacitance $scene max] * 1e12}]]
  }
}
set foreign [lmap name [dict keys $extracted] {expr {[dict exists $found $name] ? [continue] : $name}}]
set short {}
set extracted_total 0.0
set annotated_total 0.0
dict for {name capacitances} $annotated {
  lassign $capacitances capacitance pin_capacitance
  set expected [expr {[dict exists $parts $name] ? [dict get $parts $name] : 0.0}]
  set extracted_total [expr {$extracted_total + $expected}]
  set annotated_total [expr {$annotated_total + $capacitance}]

  # Allow for the single-precision sums of OpenSTA, which are 0.01 fF off on the tile's tie net to 512 macro pins
  if {abs($capacitance - $expected) > 1e-5 * ($expected + $pin_capacitance) + 1e-7} {
    lappend short [format "%s (%.4f fF of %.4f)" $name [expr {$capacitance * 1e3}] [expr {$expected * 1e3}]]
  }
}

# Write the findings, then stop on any loaded net without its parasitics
set channel [open $report a]
puts $channel "\nParasitic annotation"
puts $channel [format "%-44s %8d" "drivers without parasitics" [llength $unannotated]]
puts $channel [format "%-44s %8d" "  of them with no load" [llength $unloaded]]
puts $channel [format "%-44s %8d" "  of them with a load" [llength $loaded]]
puts $channel [format "%-44s %8d" "drivers with some loads unannotated" [llength $partial]]
puts $channel [format "%-44s %8d" "extracted nets not in the netlist" [llength $foreign]]
puts $channel [format "%-44s %8d" "nets whose capacitance differs from the SPEF" [llength $short]]
puts $channel [format "%-44s %12.6f" "wire capacitance annotated (pF)" $annotated_total]
puts $channel [format "%-44s %12.6f" "wire capacitance extracted (pF)" $extracted_total]
foreach {title names} [list "Drivers with no load, left without parasitics" $unloaded \
    "Loaded drivers without parasitics" $loaded "Drivers with some loads unannotated" $partial \
    "Extracted nets not in the netlist" $foreign "Nets whose capacitance differs from the SPEF" $short] {
  if {[llength $names]} {
    puts $channel "\n$title\n  [join $names "\n  "]"
  }
}
close $channel
puts [format "flat: wire capacitance %.6f pF annotated of %.6f pF extracted" $annotated_total $extracted_total]
puts "flat: [llength $unloaded] drivers have no load and no parasitics ([some $unloaded])"
set misses 0
foreach {what names} [list "loaded drivers without parasitics" $loaded \
    "drivers with some loads unannotated" $partial "extracted nets not in the netlist" $foreign \
    "nets whose capacitance differs from the SPEF" $short] {
  if {[llength $names]} {
    puts "flat: [llength $names] $what: [some $names]"
    incr misses
  }
}
if {$misses} {
  fail "parasitics incomplete, see $report"
}
puts "flat: every loaded net carries its parasitics"

# Check that every path is constrained
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops >> $report

# Check slew and capacitance across the hierarchy against the cells' limits
# The top's sign-off reads each partition as its timing view, so a top net's transition into a partition's
# first cell is seen only here.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limits_text [sta::redirect_string_end]
set limit_misses [regexp -all {\(VIOLATED\)} $limits_text]
set channel [open $report a]
puts $channel "\nSlew and capacitance across the hierarchy ($limit_misses violations)\n$limits_text"
close $channel
puts "flat: $limit_misses slew and capacitance violations"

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

# Leave clock gates out, since their enables are timed by the gating check against the gate's own clock
# An ICG's clock pin sits upstream of its registers (92 ps early at a B0 weight register's gate).
proc register_clock_pin {pin} {
  set instance [$pin instance]
  if {[get_pins -quiet [get_full_name $instance]/GCLK] ne ""} {
    return ""
  }
  foreach candidate {CLK clk wclk rclk} {
    set clock_pin [get_pins -quiet [get_full_name $instance]/$candidate]
    if {$clock_pin ne ""} {
      return $clock_pin
    }
  }
  return ""
}

sta::worst_slack_cmd max
set extreme_lines {}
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
      dict lappend by_clock $clock [list $side $time $pin_name]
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
    set ranked [lsort -real -index 1 $entries]
    lappend extreme_lines [format "%-11s earliest %s (%s), latest %s (%s)" $instance \
      [lindex $ranked 0 2] [lindex $ranked 0 0] [lindex $ranked end 2] [lindex $ranked end 0]]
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
puts $channel [join $extreme_lines "\n"]
close $channel
puts "flat: port registers across the partition boundaries\n[join $skew_lines "\n"]"

# Judge setup at the slow corner and hold at the fast one, with the other reported
set summary [format "flat: %s %s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f), %d boundaries over %.0f ps, %d limit violations" \
  $mode $corner $setup $setup_tns $hold $hold_tns $skew_misses $skew_limit $limit_misses]
set channel [open $out_dir/summary_${mode}_$corner.txt w]
puts $channel $summary
close $channel
puts $summary
if {($corner eq "SS" && $setup < 0) || ($corner eq "FF" && $hold < 0) || $skew_misses > 0 || $limit_misses > 0} {
  fail "$mode $corner, see $report"
}
puts "flat: PASS $mode $corner"
exit 0
