# Clock tree

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 3_2_place
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# Follow a clock net up through buffers and inverters, and tell whether it comes straight from the clock port
proc ungated {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops;
# they are hung on the register tree once it is built
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Build the tree in LVT buffers
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 50 -repair_clock_nets

# Give each SRAM a clock buffer of its own at its clock pins, driven from the net above the nearest leaf buffer
# of the ungated register tree
# An SRAM clock pin loads 25 fF, so hung on a leaf net it would make that leaf's flops late
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[ungated $net]} {
    lappend leaves $inst
  }
}
puts "cts: [llength $leaves] ungated leaf buffers"
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach {wclk rclk} $sram_clock_pins {
  lassign [iterm_center $wclk] x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $wclk connect $net
  $rclk connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$wclk getInst] getName] on [$buffer getName], beside [$best getName] on [$parent getName]"
  incr index
}
global_connect
detailed_placement

# Time against the tree, with the port budgets at the mean arrival
estimate_parasitics -placement
read_tree_constraints
report_corners 4_cts_tree

# Repair setup and hold at both corners, hold with a small margin
repair_timing -setup_margin 10 -hold_margin 12 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  allow_slvt
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 12 -verbose
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

report_corners 4_1_cts
report_design_area
save_stage 4_1_cts
