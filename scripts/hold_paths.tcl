# Hold buffers by path

set project_root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set path $::env(ODB)
set stage [file rootname [file tail $path]]
set timing [expr {[info exists ::env(HOLD_TIMING)] && $::env(HOLD_TIMING) ne "" && $::env(HOLD_TIMING) ne "0"}]
set group_limit 25
if {![file isfile $path]} {
  puts "hold_paths: $path is missing"
  exit 1
}

# Load the database, with both corners and the tree constraints when timing is asked for
# The flow's loader reads the stage from BUILD_DIR, so that is pointed at the database's own folder.
if {$timing} {
  set ::env(BUILD_DIR) [file dirname [file normalize $path]]
  if {![info exists ::env(DESIGN)]} {
    set ::env(DESIGN) $level
  }
  if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 2
  }
  if {$level eq "aca_top" && ![info exists ::env(BLOCKS)]} {
    puts "hold_paths: timing the top needs the partitions' views, named in BLOCKS"
    exit 1
  }
  # Take the flow scripts that built the database, which for a revision kept apart are its own copy
  set flow_dir [expr {[info exists ::env(FLOW_SCRIPTS)] ? $::env(FLOW_SCRIPTS) : "$project_root/flow"}]
  source $flow_dir/back_end.tcl
  load_back_end_stage $stage
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

  # Extract a routed database as the final stage does, and estimate the others from placement
  # The SPEF goes to a scratch folder, and the SDC's set_load needs the SPEF read on both sides of it.
  if {[regexp {^(5_2_route|5_3_eco|6_final)$} $stage]} {
    set scratch [expr {[info exists ::env(SCRATCH_DIR)] ? $::env(SCRATCH_DIR) : "/tmp"}]
    set spef [file join $scratch ${level}_${stage}_hold_paths.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    file delete $level.totCap
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    read_tree_constraints $mode
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted parasitics"
  } else {
    estimate_parasitics -placement
    read_tree_constraints $mode
    set parasitics "placement parasitics"
  }

  # Free the test controls, as the shift hold stage does
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
} elseif {[catch {read_db $path} message]} {
  puts "hold_paths: cannot read $path: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold_paths: $level $stage from $path"

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc bus {name} {
  set name [regsub -all {\\\[\d+\\\]} $name {[*]}]
  set name [regsub -all {\[\d+\]} $name {[*]}]
  return [regsub {^_\d+_$} $name {_N_}]
}

proc master_kind {inst} {
  return [regsub {x[0-9p]+[a-z]*_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [signal_net $iterm]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [signal_net $iterm]
    }
  }
  return NULL
}

# Name the class of a load pin
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeregfile* $master_name]} {
      return "SRAM [bus $pin]"
    }
    return "partition input"
  }
  if {[regexp {^SDF[HL]} $master_name]} {
    switch $pin {
      SI {return "scan input"}
      D {return "flop D"}
      default {return "flop $pin"}
    }
  }
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
    return [expr {$pin eq "D" ? "flop D" : "flop $pin"}]
  }
  if {[string match ICG* $master_name]} {
    return [expr {$pin eq "ENA" ? "clock gate enable" : "clock gate $pin"}]
  }
  return "other [master_kind $inst]/$pin"
}

# Name the class of a driver pin
proc source_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    if {[string match fakeregfile* $master_name]} {
      return "SRAM output"
    }
    return "partition output"
  }
  if {[regexp {^(SDF|DFF|ASYNC)} $master_name]} {
    return "flop [[$iterm getMTerm] getName]"
  }
  if {[regexp {^(DHL|DLL)} $master_name]} {
    return "latch [[$iterm getMTerm] getName]"
  }
  if {[string match TIE* $master_name]} {
    return "tie cell"
  }
  return "combinational [master_kind $inst]"
}

# Follow a net forward through repeaters to its loads
# Each load is a list of the class, the bus key, the pin or port object and the hold buffers passed
proc forward {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list "output port" "port [bus [$bterm getName]]" $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      }
      set name [bus [$inst getName]]
      if {$name eq "_N_"} {
        set name "[master_kind $inst] _N_"
      }
      lappend loads [list [sink_class $iterm] "$name/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  return $loads
}

# Follow a net back through repeaters to its driver, noting a pin buffer on the way
proc backward {net} {
  set through_pin_buffer 0
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set class [expr {$through_pin_buffer ? "input port via pin buffer" : "input port"}]
        return [list $class "port [bus [$bterm getName]]" $bterm]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list "undriven" "net [bus [$net getName]]" NULL]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      set name [bus [$inst getName]]
      if {$name eq "_N_"} {
        set name "[master_kind $inst] _N_"
      }
      return [list [source_class $driver] "$name/[[$driver getMTerm] getName]" $driver]
    }
    if {[regexp {^input\d+$} [$inst getName]]} {
      set through_pin_buffer 1
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list "undriven" "[bus [$inst getName]] input" NULL]
    }
  }
  return [list "loop" "net [bus [$net getName]]" NULL]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Measure a scan link from its launching to its capturing flop in um
proc link_distance {source_object sink_object} {
  global dbu
  lassign [centre [$source_object getInst]] x0 y0
  lassign [centre [$sink_object getInst]] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

# Find the hold buffers and check that each one is a buffer
set buffers {}
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  lappend buffers $inst
  dict incr masters [[$inst getMaster] getName]
}
set odd [lmap inst $buffers {expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
puts "hold_paths: [llength $buffers] hold buffers (hold*), masters [join [lmap {name count} $masters {string cat $name " " $count}] {, }]"
if {[llength $odd]} {
  puts "hold_paths: [llength $odd] hold* instances are not buffers (BUF or HB), such as [lrange $odd 0 4]"
}
if {![llength $buffers]} {
  puts "hold_paths: no hold buffer in $path"
  exit 0
}

# Classify each hold buffer by the source and sinks of its path
set pairs [dict create]
set groups [dict create]
set link_paths [dict create]
foreach inst $buffers {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set out [output_net $inst]
  set in [input_net $inst]
  if {$out eq "NULL" || $in eq "NULL"} {
    puts "hold_paths: [$inst getName] is not connected on both sides"
    dict incr pairs "unconnected -> unconnected"
    continue
  }
  set loads [forward $out]
  lassign [backward $in] source_class source_key source_object
  set sink_classes [lsort -unique [lmap load $loads {lindex $load 0}]]
  set sink_keys [lsort -unique [lmap load $loads {lindex $load 1}]]
  if {![llength $loads]} {
    set sink_classes {"no load"}
    set sink_keys {"no load"}
  }
  set sink_class [join $sink_classes " + "]
  set sink_key [join [lrange $sink_keys 0 2] ", "]
  if {[llength $sink_keys] > 3} {
    append sink_key ", ..."
  }
  dict incr pairs "$source_class -> $sink_class"
  set key [list $sink_key $source_key]
  dict update groups $key entry {
    if {![info exists entry]} {
      set entry [list 0 0.0 "$source_class -> $sink_class" {} [$inst getName] {}]
    }
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    lset entry 1 [expr {[lindex $entry 1] + $area}]
    lset entry 5 [lsort -unique [concat [lindex $entry 5] [lmap load $loads {lindex $load 2}]]]
  }

  # Keep each scan link once, however many buffers it holds
  foreach load $loads {
    lassign $load class load_key object
    if {$class ne "scan input" || ![string match "flop *" $source_class]} continue
    set distance [link_distance $source_object $object]
    dict set link_paths $object [list $key $distance]
  }
}
dict for {object item} $link_paths {
  lassign $item key distance
  set entry [dict get $groups $key]
  lset entry 3 [concat [lindex $entry 3] $distance]
  dict set groups $key $entry
}

# Report the buffers by source and sink class
puts "\nhold_paths: buffers by path class"
puts [format "%-44s %s" "source -> sink" buffers]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts [format "%-44s %d" $name $count]
}

# Report the largest groups by bus
set ranked [lsort -integer -decreasing -index {1 0} [lmap key [dict keys $groups] {list $key [dict get $groups $key]}]]
puts "\nhold_paths: largest $group_limit groups by bus"
puts [format "%7s %8s %5s %5s %7s %7s  %-40s %s" buffers area_um2 sinks links med_um max_um "sink" "source"]
foreach item [lrange $ranked 0 [expr {$group_limit - 1}]] {
  lassign $item key entry
  lassign $key sink_key source_key
  lassign $entry count area class distances example sinks
  if {[llength $distances]} {
    set median_text [format %.1f [median $distances]]
    set max_text [format %.1f [tcl::mathfunc::max {*}$distances]]
  } else {
    set median_text -
    set max_text -
  }
  puts [format "%7d %8.2f %5d %5d %7s %7s  %-40s %s" $count $area [llength $sinks] [llength $distances] \
    $median_text $max_text $sink_key $source_key]
}
puts "hold_paths: [dict size $groups] groups in all"

# Compare the buffered scan links with every scan link of the database
set all_links {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SI]
  set net [signal_net $iterm]
  if {$net eq "NULL"} continue
  lassign [backward $net] class key object
  if {[string match "flop *" $class]} {
    lappend all_links [link_distance $object $iterm]
  }
}
set buffered [lmap {object item} $link_paths {lindex $item 1}]
puts "\nhold_paths: scan links from flop to flop"
puts [format "%-22s %6s %8s %8s" links count med_um max_um]
foreach {name values} [list "with hold buffers" $buffered "all" $all_links] {
  if {[llength $values]} {
    puts [format "%-22s %6d %8.1f %8.1f" $name [llength $values] [median $values] [tcl::mathfunc::max {*}$values]]
  } else {
    puts [format "%-22s %6d %8s %8s" $name 0 - -]
  }
}

if {!$timing} {
  exit 0
}

# Time one example path of each large group at the fast corner
# Report the hold slack and the clock arrival at the launching and the capturing register from the
# expanded report, whose clock lines end at each register's clock pin.
proc clock_pin_arrival {lines inst_name} {
  foreach line $lines {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)/(CLK|rclk|wclk|core_clk)\s} $line -> delay time pin_inst]} {
      if {$pin_inst eq $inst_name} {
        return $time
      }
    }
  }
  return -
}
# Read the data arrival at an input port, for a path that starts at one
proc port_arrival {lines port} {
  foreach line $lines {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \(in\)} $line -> delay time name] && $name eq $port} {
      return "$time"
    }
  }
  return -
}

# Name the clock buffer that drives a register's clock pin
# The timer gives names without the database's escapes on the brackets
proc clock_driver {inst_name} {
  global block
  set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
  if {$inst eq "NULL"} {
    return -
  }
  foreach pin {CLK clk wclk core_clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        return [[$other getInst] getName]
      }
    }
  }
  return -
}

puts "\nhold_paths: example paths at the fast corner ($mode mode, $parasitics)"
puts "hold_paths: launch is the clock at the launching register, or the data at an input port"
puts [format "%-12s %8s %9s %10s %8s  %-44s %-44s %s" buffer slack_ps launch_ps capture_ps skew_ps \
  "launch clock driver" "capture clock driver" "start -> end"]
foreach item [lrange $ranked 0 9] {
  lassign $item key entry
  set example [lindex $entry 4]
  set ends [find_timing_paths -path_delay min -through [get_pins $example/A] -scenes [get_scenes fast]]
  if {![llength $ends]} {
    puts [format "%-12s %8s  no timed path" $example -]
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $example/A] -scenes [get_scenes fast] -format full_clock_expanded
  set lines [split [sta::redirect_string_end] "\n"]
  set start_inst [file dirname $start_pin]
  set end_inst [file dirname $end_pin]
  if {$start_inst eq "."} {
    set launch [port_arrival $lines $start_pin]
  } else {
    set launch [clock_pin_arrival $lines $start_inst]
  }
  set capture [clock_pin_arrival [lrange $lines [lsearch -regexp $lines {data arrival time}] end] $end_inst]
  set skew [expr {$start_inst ne "." && [string is double -strict $launch] && [string is double -strict $capture] ? \
    [format %.1f [expr {$capture - $launch}]] : "-"}]
  set launch_driver [expr {$start_inst eq "." ? "-" : [clock_driver $start_inst]}]
  puts [format "%-12s %8.1f %9s %10s %8s  %-44s %-44s %s -> %s" $example $slack $launch $capture $skew \
    $launch_driver [clock_driver $end_inst] $start_pin $end_pin]
}
