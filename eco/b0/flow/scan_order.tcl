# Scan chain order by clock leaf

# Placement stitches each chain along a snake of rows, before the tree exists, so two flops in a row of the
# chain sit on different leaves about two times in three. Such a link's launch and capture clocks share only
# the branch above both leaves, and the derates on the rest of the two clock paths take 5 to 10 ps of its
# hold slack at FF: on A0's tile at the tree stage, 618 of 1,444 links between leaves were under the hold
# repair's 12 ps margin and none of 802 within a leaf. Each chain keeps its flops, its head and its tail,
# and between them takes the flops leaf by leaf, each leaf in nearest-neighbour order.
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follow a net back through buffers to the scan flop, port or partition pin that drives it
proc chain_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none $net]
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list port $net]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list none $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $net]
}

# Remove buffers left driving nothing, back along their inputs
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Tell whether a flop's clock passes a clock gate on its way from the root
proc gated_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return 0
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Find the pin that carries a chain's last output on to its scan port: the port itself or a buffer's input
proc scan_out_link {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [llength [scan_out_link $output]]} {
      return [list $iterm $net]
    }
  }
  return {}
}

# Choose an ungated flop of the chain within reach of a gated end
# A chain's head and tail are registers on the partition's scan ports, so the flat timing counts their clocks
# in the boundary's spread, and a clock gate's tree clocks them late (a tile head 19 ps after the boundary's
# mean in b0-top-6).
proc ungated_end {end candidates} {
  if {![gated_flop $end]} {
    return $end
  }
  set best $end
  set best_distance 80.0
  foreach inst $candidates {
    if {[gated_flop $inst] || [string match *first_stage\$* [$inst getName]] ||
      [regexp {(second_stage|data_out)\$} [$inst getName]]} continue
    set distance [manhattan [flop_point $end] [flop_point $inst]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Count a chain's links between leaves and its length in um
proc chain_links {members} {
  set links 0
  set length 0.0
  foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
    if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr links
    }
    set length [expr {$length + [manhattan [flop_point $previous] [flop_point $inst]]}]
  }
  return [list $links $length]
}

# Find each flop's successor on its chain, and the chain heads with their source nets
set next {}
set heads {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  lassign [chain_source $net] kind source
  switch $kind {
    flop {
      if {[dict exists $next $source]} {
        error "scan_order: [$source getName] feeds two chain elements"
      }
      dict set next $source $inst
    }
    port {lappend heads [list $inst $source]}
    default {error "scan_order: no chain source behind the scan input of [$inst getName]"}
  }
}

# Reorder each chain between its head and its tail
# A synchronizer's first stage keeps its second stage right behind it, since it may feed nothing else.
set chain_index 0
set links_before 0
set links_after 0
set length_before 0.0
set length_after 0.0
foreach item $heads {
  lassign $item head source
  set members [list $head]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  set tail [lindex $members end]

  # Move the chain's ends off the clock gates' trees
  set source_net [[$head findITerm SI] getNet]
  set new_head [ungated_end $head [lrange $members 1 end-1]]
  set new_tail [ungated_end $tail [lsearch -all -inline -not -exact [lrange $members 1 end-1] $new_head]]
  if {$new_tail ne $tail} {
    set link [scan_out_link [[$tail findITerm QN] getNet]]
    if {![llength $link]} {
      error "scan_order: no scan output behind [$tail getName]"
    }
    set pin [lindex $link 0]
    $pin disconnect
    $pin connect [[$new_tail findITerm QN] getNet]
    puts "scan_order: chain $chain_index ends at [$new_tail getName] in place of the gated [$tail getName]"
  }
  if {$new_head ne $head} {
    set old_net [[$new_head findITerm SI] getNet]
    [$new_head findITerm SI] disconnect
    [$new_head findITerm SI] connect $source_net
    remove_idle_buffers $old_net
    puts "scan_order: chain $chain_index starts at [$new_head getName] in place of the gated [$head getName]"
  }
  set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $members $new_head] $new_tail]
  set head $new_head
  set tail $new_tail
  set tail_net [[$tail findITerm QN] getNet]
  set units {}
  for {set index 0} {$index < [llength $middle]} {incr index} {
    set inst [lindex $middle $index]
    set unit [list $inst]
    if {[regexp {^(.*)first_stage\$(.*)$} [$inst getName] -> prefix suffix] && $index + 1 < [llength $middle]} {
      incr index
      set second [lindex $middle $index]
      if {[lsearch -exact [list ${prefix}data_out\$$suffix ${prefix}second_stage\$$suffix] [$second getName]] < 0} {
        error "scan_order: [$inst getName] is followed by [$second getName], not by its second stage"
      }
      lappend unit $second
    }
    lappend units $unit
  }

  # Count the links between leaves and the chain's length as placement stitched it
  lassign [chain_links $members] links length
  incr links_before $links
  set length_before [expr {$length_before + $length}]

  # Group the units by the leaf net at their clock pin
  set groups {}
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set head_leaf [[$head findITerm CLK] getNet]
  set tail_leaf [[$tail findITerm CLK] getNet]

  # Take the head's leaf first and the tail's leaf last, the others nearest first
  set order {}
  set point [flop_point $head]
  set current $head_leaf
  while {[dict size $groups]} {
    if {![dict exists $groups $current]} {
      set candidates [dict keys $groups]
      if {[llength $candidates] > 1} {
        set candidates [lsearch -all -inline -not -exact $candidates $tail_leaf]
      }
      set best ""
      foreach leaf $candidates {
        foreach unit [dict get $groups $leaf] {
          set distance [manhattan $point [flop_point [lindex $unit 0]]]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      set current $best
    }
    set remaining [dict get $groups $current]
    dict unset groups $current
    while {[llength $remaining]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        set distance [manhattan $point [flop_point [lindex $remaining $index 0]]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set unit [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend order {*}$unit
      set point [flop_point [lindex $unit end]]
    }
    set current ""
  }
  set members [list $head {*}$order $tail]

  # Relink every scan input after the head's to the output of the flop before it
  set previous_net [[$head findITerm QN] getNet]
  foreach inst [lrange $members 1 end] {
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne $previous_net} {
      $pin disconnect
      $pin connect $previous_net
      remove_idle_buffers $old
    }
    set previous_net [[$inst findITerm QN] getNet]
  }

  # Count the links between leaves and the length again
  lassign [chain_links $members] links length
  incr links_after $links
  set length_after [expr {$length_after + $length}]
  if {[[$tail findITerm QN] getNet] ne $tail_net} {
    error "scan_order: the tail of chain $chain_index lost its scan output"
  }
  puts [format "scan_order: chain %d from %s, %d flops" $chain_index [$source getName] [llength $members]]
  incr chain_index
}
puts [format "scan_order: %d chains, links between leaves %d before and %d after, length %.0f um before and %.0f after" \
  $chain_index $links_before $links_after $length_before $length_after]
