# Floorplan and scan check

set project_root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
source $project_root/flow/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Compare with the limits' routing layers
set limits [open $project_root/signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_top
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply
puts "check: $level against top layer $limit_top and supply layer $limit_supply"
if {[setting top_layer] ne $limit_top} {
  fail "flow routes to [setting top_layer], the limits say $limit_top"
} else {
  pass "flow routes to $limit_top"
}
if {[setting supply_layer] ne $limit_supply} {
  fail "flow supplies on [setting supply_layer], the limits say $limit_supply"
} else {
  pass "flow supplies on $limit_supply"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $limit_top] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply] getRoutingLevel]

# Check the pin layers
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set allowed $supply_level
      } else {
        set allowed $top_level
      }
      if {[$layer getRoutingLevel] > $allowed} {
        fail "pin [$bterm getName] on [$layer getName]"
        incr high_pins
      }
    }
  }
}
if {$high_pins == 0} {
  pass "every pin at or below its top layer"
}

# Check the supply wires
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        set supply_top [$layer getRoutingLevel]
      }
    }
  }
}
if {$supply_top != $supply_level} {
  fail "supply grid tops out at routing level $supply_top, not $limit_supply"
} else {
  pass "supply grid tops out on $limit_supply"
}

# Measure the utilization of cells, taps and macros over the core
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set area 0.0
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set area [expr {$area + [um [$a getX]] * [um [$b getY]] - [um [$b getX]] * [um [$a getY]]}]
  }
  return [expr {abs($area) / 2}]
}
set core_area [polygon_area [$block getCoreAreaPolygon]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]
if {[dict exists $settings $level max_utilization]} {
  if {$utilization > [setting max_utilization]} {
    fail [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * [setting max_utilization]}]]
  } else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
  }
}

# Hold the top's own cells to the core that the partitions leave free
if {[dict exists $settings $level max_free_utilization]} {
  set free_utilization [expr {$cell_area / ($core_area - $macro_area)}]
  if {$free_utilization > [setting max_free_utilization]} {
    fail [format "own cells fill %.1f%% of the free core, over %.0f%%" \
      [expr {100 * $free_utilization}] [expr {100 * [setting max_free_utilization]}]]
  } else {
    pass [format "own cells fill %.1f%% of the free core" [expr {100 * $free_utilization}]]
  }
}

# Keep rows out of the macro halos
set halo [setting halo]
set core_box [$block getCoreArea]
set halo_dbu [ord::microns_to_dbu [expr {$halo - 0.01}]]
set intruders 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set rows 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      incr rows
    }
  }
  if {$rows} {
    fail "$rows rows inside the halo of [$macro getName]"
    incr intruders
  }
}
if {$intruders == 0} {
  pass "no row inside a macro halo"
}

# Check macro orientations and that each SRAM faces logic with its pin edge
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set orientation [$inst getOrient]
  set name [$inst getName]
  if {$orientation ni {R0 MX MY R180}} {
    fail "$name turned $orientation, so its M4 pins and rails would run across their layer"
    continue
  }
  if {[string match fakeregfile* [$master getName]]} {
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu 5.0]
    if {$orientation in {R0 MX}} {
      set fx0 [expr {[$box xMin] - $reach}]
      set fx1 [$box xMin]
    } else {
      set fx0 [$box xMax]
      set fx1 [expr {[$box xMax] + $reach}]
    }
    set blocked [expr {$fx0 < [$core_box xMin] || $fx1 > [$core_box xMax]}]
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} continue
      set obox [$other getBBox]
      if {[$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
        set blocked 1
      }
    }
    if {$blocked} {
      fail "$name ($orientation) has its pin edge against the core edge or another macro"
    } else {
      pass "$name ($orientation) faces logic with its pins"
    }
  }
}
if {[dict exists $settings $level orientations]} {
  foreach {name orientation} [setting orientations] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
    } elseif {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    } else {
      pass "$name is $orientation"
    }
  }
}

# Check the pin sides
proc pin_side {bterm} {
  global block die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return [list west [um [$box yMin]]] }
  if {[$box xMax] >= [$die xMax]} { return [list east [um [$box yMin]]] }
  if {[$box yMin] <= [$die yMin]} { return [list south [um [$box xMin]]] }
  if {[$box yMax] >= [$die yMax]} { return [list north [um [$box xMin]]] }
  return [list notch [um [$box xMin]]]
}
set pin_rules [dict get $pin_sides $level]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_side $bterm] side position
  set matched 0
  foreach {pattern rule_side low high} $pin_rules {
    if {![string match $pattern $name]} continue
    set matched 1
    if {$side ne $rule_side || $position < $low || $position > $high} {
      fail "pin $name at $side $position um, expected $rule_side $low to $high um"
      incr misplaced
    }
    break
  }
  if {!$matched} {
    fail "pin $name has no rule"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge"
}

# Check the channels between neighbouring partitions, to the east and to the north of each
if {[dict exists $settings $level max_channel]} {
  set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  foreach a $partitions {
    set abox [$a getBBox]
    set east ""
    set north ""
    foreach b $partitions {
      if {$a eq $b} continue
      set bbox [$b getBBox]
      if {[$bbox xMin] >= [$abox xMax] && [$abox yMin] < [$bbox yMax] && [$bbox yMin] < [$abox yMax]} {
        set gap [expr {[$bbox xMin] - [$abox xMax]}]
        if {$east eq "" || $gap < [lindex $east 0]} {
          set east [list $gap $b]
        }
      }
      if {[$bbox yMin] >= [$abox yMax] && [$abox xMin] < [$bbox xMax] && [$bbox xMin] < [$abox xMax]} {
        set gap [expr {[$bbox yMin] - [$abox yMax]}]
        if {$north eq "" || $gap < [lindex $north 0]} {
          set north [list $gap $b]
        }
      }
    }
    foreach neighbour [list $east $north] {
      if {$neighbour eq ""} continue
      lassign $neighbour gap b
      set gap [um $gap]
      if {$gap > [setting max_channel]} {
        fail "channel of $gap um between [$a getName] and [$b getName]"
      } else {
        pass "channel of $gap um between [$a getName] and [$b getName]"
      }
    }
  }
}

# Trace the scan chains
# Collect the scan enable tree through its buffers
# Hold repair may put the kit's hold cells (HB*) on it, which buffer as well.
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $enable_nets $net]} continue
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set plain {}
set unenabled {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFH* $master_name] || [string match DFFL* $master_name]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $master_name] && ![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    lappend unenabled [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, such as [lrange $plain 0 4]"
}
if {[llength $unenabled]} {
  fail "[llength $unenabled] scan flops shift without scan_en, such as [lrange $unenabled 0 4]"
}
if {![llength $plain] && ![llength $unenabled]} {
  pass "every flop but the asynchronous ones is a scan flop on scan_en"
}

# Follow a net through buffers and inverters to the next scan input, or to the chain's scan_out
proc next_on_chain {net scan_out} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {$bterm eq $scan_out} {
        return [list end ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI"} {
        return [list $inst [[$inst findITerm QN] getNet]]
      }
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $name -> index]} {
        return [list $inst [[$inst findITerm scan_out\[$index\]] getNet]]
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
set chain 0
while {[set scan_in [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set net [$scan_in getNet]
  set length 0
  set previous ""
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set step [next_on_chain $net $scan_out]
    if {![llength $step]} break
    lassign $step inst net
    if {$inst eq "end"} {
      set ended 1
      break
    }
    if {[regexp {first_stage} $previous] && ![regexp {(data_out|second_stage)} [$inst getName]]} {
      fail "chain $chain leaves the synchronizer stage $previous for [$inst getName]"
    }
    set previous [$inst getName]
    incr length
  }
  if {!$ended} {
    fail "chain $chain breaks after $length cells"
  } elseif {[regexp {first_stage} $previous]} {
    fail "chain $chain ends on the synchronizer stage $previous"
  } else {
    pass "chain $chain runs through $length cells"
  }
  incr chain
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
