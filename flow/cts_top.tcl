# Top clock tree

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 3_2_place
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# Take the partitions' clock pins off the clock net
# The tree builder would hang them on a leaf of the register tree or on a macro tree of their own. They get
# branches of their own once the register tree is built, clocked ahead of it by their insertion delay.
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm core_clk]
  $iterm disconnect
  dict set partitions [$inst getName] [[$inst getMaster] getName]
}
puts "cts: [dict size $partitions] partition clock pins held off the tree"

# Build the register tree in LVT buffers
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 50 -repair_clock_nets
detailed_placement
estimate_parasitics -placement
read_tree_constraints

# Read a partition's mean clock arrival at its registers at one corner, written with its timing views
# A view written from the placed partition has an ideal clock inside, so its registers sit at its pin
proc insertion_delay {master corner} {
  global build_dir
  set final $build_dir/../$master/6_final.odb
  set file $build_dir/../$master/${master}_$corner.clock
  if {![file exists $final] || [file mtime $file] < [file mtime $final]} {
    return 0.0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_clock_arrival_ps\s+(-?[0-9.]+)} $text -> delay]} {
    error "no mean clock arrival in $file"
  }
  return $delay
}

# Report the late clock arrival at a pin in ps, at each corner
# A partition is timed at the output of its tap buffer, which stands next to its pin
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner
    if {$clock eq "core_clk"} {
      dict set found $corner [expr {$time * 1e12}]
    }
  }
  return $found
}

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Put a delay buffer ahead of a group of input pins on one net, next to a point of the die
proc add_delay_stage {iterms x y} {
  global block db
  set count [incr ::delay_stages]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_delay_$count]
  set net [odb::dbNet_create $block clknet_delay_$count]
  $net setSigType CLOCK
  set source [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_at $buffer $x $y
  return [list [$buffer findITerm A]]
}

# Take a delay buffer out again, its loads back on its input net
proc remove_delay_stage {buffer} {
  set source [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set ::delay_stages 0

# Measure the mean arrival at the top's own registers
set top_mean {}
foreach corner {slow fast} {
  dict set top_mean $corner [mean_clock_arrival core_clk $corner]
}
puts [format "cts: top registers at %.1f ps (slow), %.1f ps (fast)" [dict get $top_mean slow] [dict get $top_mean fast]]

# Start the branches from the clock port's net, where the tree builder splits the gated and ungated registers
set root_net [[$block findBTerm core_clk] getNet]
set register_inputs [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root_point {14.5 3.0}

# Run a trunk of BUFx16f from the root up the top logic and east along the central channel
# Each partition pin gets a BUFx8 of its own, driven from the nearest trunk stage
set trunk_points {{14.0 55.0} {14.0 103.0} {60.0 103.0} {110.0 103.0} {160.0 103.0} {210.0 103.0}}
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]
set source $root_net
set trunk_nets {}
set index 0
foreach point $trunk_points {
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$index]
  set net [odb::dbNet_create $block clknet_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_at $buffer {*}$point
  lappend trunk_nets [list $net $point]
  set source $net
  incr index
}
set taps {}
dict for {name master} $partitions {
  set iterm [[$block findInst $name] findITerm core_clk]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  foreach item $trunk_nets {
    lassign $item net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_point $point
      set best_distance $distance
    }
  }
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$name]
  set net [odb::dbNet_create $block clknet_tap_$name]
  $net setSigType CLOCK
  [$tap findITerm A] connect $best
  [$tap findITerm Y] connect $net
  $iterm connect $net
  place_at $tap $x 103.0
  dict set taps $name [list [$tap findITerm A] $best_point]
}

# Move the register tree behind a first delay stage, so that the port's net carries its final load
set register_inputs [add_delay_stage $register_inputs {*}$root_point]

# Feed the register tree from the trunk at the west end of the central channel
# Its path then holds the trunk's first two stages and about 100 um of wire back to the root, as the
# partitions' branches hold trunk and wire. Padded in cells alone, it sped up from SS to FF by 11 to 31 ps
# more than the partitions' branches (flat timing of top-route-4).
set feed [lindex $trunk_nets 1 0]
[lindex $register_inputs 0] disconnect
[lindex $register_inputs 0] connect $feed
global_connect
estimate_parasitics -placement
read_tree_constraints

# Find when each partition's registers would see the clock without padding, and the latest of them
set register_target 0.0
dict for {name master} $partitions {
  set arrival [expr {[dict get [pin_arrival clkbuf_tap_$name/Y] slow] + [insertion_delay $master slow]}]
  puts [format "cts: %s registers at %.1f ps (slow) unpadded" $name $arrival]
  set register_target [expr {max($register_target, $arrival)}]
}
set register_target [expr {max($register_target, [dict get $top_mean slow])}]
puts [format "cts: registers of every level at %.1f ps (slow)" $register_target]

# Pad the register tree at its root, until its mean lies within half a BUFx4 stage (about 26 ps) of the target
set input $register_inputs
for {set stage 1} {$stage < 40} {incr stage} {
  set arrival [mean_clock_arrival core_clk slow]
  if {$arrival > $register_target - 13} break
  set input [add_delay_stage $input {*}$root_point]
  estimate_parasitics -placement
}
set top_target {}
foreach corner {slow fast} {
  dict set top_target $corner [mean_clock_arrival core_clk $corner]
}
puts [format "cts: register tree padded by %d stages to %.1f ps (slow), %.1f ps (fast)" $stage \
  [dict get $top_target slow] [dict get $top_target fast]]

# Report how far a partition's registers lie from the top's registers, the worse of the two corners
proc branch_error {name master} {
  global top_target
  set arrival [pin_arrival clkbuf_tap_$name/Y]
  set error 0.0
  foreach corner {slow fast} {
    set offset [expr {[dict get $arrival $corner] + [insertion_delay $master $corner] - [dict get $top_target $corner]}]
    set error [expr {max($error, abs($offset))}]
  }
  return $error
}

# Pad each branch at its trunk end to within a stage below the top's registers at the slow corner, then
# choose one stage more or not and the tap's size by the worse corner
# A BUFx4 stage is too coarse alone. The tap's size moves the pin by a few ps, and the far tiles' branches,
# mostly wire, scale less from slow to fast than the padded ones.
set tap_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
dict for {name master} $partitions {
  lassign [dict get $taps $name] input point
  set input [list $input]
  for {set stage 0} {$stage < 40} {incr stage} {
    set arrival [expr {[dict get [pin_arrival clkbuf_tap_$name/Y] slow] + [insertion_delay $master slow]}]
    if {$arrival > [dict get $top_target slow] - 26} break
    set input [add_delay_stage $input {*}$point]
    estimate_parasitics -placement
  }
  set tap [$block findInst clkbuf_tap_$name]
  set best {}
  foreach extra {0 1} {
    if {$extra} {
      set input [add_delay_stage $input {*}$point]
    }
    foreach tap_master $tap_masters {
      $tap swapMaster [$db findMaster $tap_master]
      estimate_parasitics -placement
      set error [branch_error $name $master]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $extra $tap_master]
      }
    }
  }
  lassign $best error extra tap_master
  if {!$extra} {
    remove_delay_stage [[lindex $input 0] getInst]
  }
  $tap swapMaster [$db findMaster $tap_master]
  estimate_parasitics -placement
  puts [format "cts: %s padded by %d stages with a %s tap, %.1f ps from the top's registers" $name \
    [expr {$stage + $extra}] $tap_master $error]
}
global_connect
detailed_placement
estimate_parasitics -placement
read_tree_constraints

# Report the tree at both corners
set lines [list [format "%-12s %-6s %10s %10s %10s %10s" pin corner pin_ps inside_ps register_ps top_ps]]
dict for {name master} $partitions {
  set arrival [pin_arrival clkbuf_tap_$name/Y]
  foreach corner {slow fast} {
    set inside [insertion_delay $master $corner]
    set pin [dict get $arrival $corner]
    lappend lines [format "%-12s %-6s %10.1f %10.1f %10.1f %10.1f" $name $corner $pin $inside \
      [expr {$pin + $inside}] [mean_clock_arrival core_clk $corner]]
  }
}
set report_dir $build_dir/reports
file mkdir $report_dir
set channel [open $report_dir/4_cts_partitions.txt w]
puts $channel [join $lines "\n"]
close $channel
puts "cts: partition clocks\n[join $lines "\n"]"
report_corners 4_cts_tree

# Put a buffer beside each partition pin whose net reaches more than 20 um from it
# A net that runs over a partition has no row under it, so the repair's last buffer stood up to 96 um from
# a tile's input and drove it over the views' 160 ps (top-route-7). Each buffer stands just outside the
# partition's nearest edge, and takes only that input, or all of that output's loads.
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set pin_master [$db findMaster BUFx4_ASAP7_75t_L]
set reach [ord::microns_to_dbu 20]
set step [ord::microns_to_dbu 1.5]
set pin_buffers 0
dict for {name master} $partitions {
  set instance [$block findInst $name]
  set outline [$instance getBBox]
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [pin_centre $iterm]
    set input [$iterm isInputSignal]
    set ends {}
    foreach other [$net getITerms] {
      if {$other ne $iterm && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
        lappend ends $other
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq ($input ? "INPUT" : "OUTPUT")} {
        lappend ends $port
      }
    }
    set far 0
    foreach other $ends {
      if {[distance $pin [pin_centre $other]] > $reach} {
        set far 1
      }
    }
    if {!$far} continue
    lassign $pin x y
    set sides [list [list [expr {$x - [$outline xMin]}] west] [list [expr {[$outline xMax] - $x}] east] \
      [list [expr {$y - [$outline yMin]}] south] [list [expr {[$outline yMax] - $y}] north]]
    switch [lindex [lsort -integer -index 0 $sides] 0 1] {
      west {set x [expr {[$outline xMin] - $step}]}
      east {set x [expr {[$outline xMax] + $step}]}
      south {set y [expr {[$outline yMin] - $step}]}
      north {set y [expr {[$outline yMax] + $step}]}
    }
    set buffer [odb::dbInst_create $block $pin_master pin_buffer_$pin_buffers]
    set new_net [odb::dbNet_create $block pin_net_$pin_buffers]
    incr pin_buffers
    if {$input} {
      $iterm disconnect
      $iterm connect $new_net
    } else {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          $other disconnect
          $other connect $new_net
        }
      }
      foreach port [$net getBTerms] {
        $port connect $new_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "cts: $pin_buffers buffers beside partition pins"
global_connect
detailed_placement
estimate_parasitics -placement

# Repair slew and load with a margin, which the partitions' pins need most
# A partition's output may carry the 10 fF that it was signed off with, and the first buffer of a long net
# can't always stand next to the pin. The margins leave room for the routed wire, which the placement
# estimate undercounts: with 10% and 20% the routed nets still reached 173 ps at a tile's input and
# 11.3 fF at a tile's output (top-route-6).
repair_design -slew_margin 30 -cap_margin 40
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners, hold with a small margin
# The scan links through the export entries take most of the hold buffers. B0's top needed more than the
# resizer's default cap of 20% of the instances (RSZ-0060 at 3,924 buffers, with hold already met at +10 ps).
repair_timing -setup_margin 10 -hold_margin 12 -repair_tns 100 -max_buffer_percent 40 -verbose
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  allow_slvt
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 12 -max_buffer_percent 40 -verbose
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

report_corners 4_1_cts
report_design_area
save_stage 4_1_cts
