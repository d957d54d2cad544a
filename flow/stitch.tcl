# Scan chain stitching by placement

set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 10.0]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Locate the driver of a net, a port or an instance pin
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    return [bterm_center $bterm]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  error "net [$net getName] has no driver"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage may feed nothing but its second stage
proc second_stage {inst} {
  global block
  if {![regexp {^(.*)first_stage\$(.*)$} [$inst getName] -> prefix suffix]} {
    return ""
  }
  foreach name [list ${prefix}data_out\$$suffix ${prefix}second_stage\$$suffix] {
    set found [$block findInst $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

proc nearest_flop {flops point exclude} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {[dict exists $exclude $inst]} continue
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Stitch one group of flops into chains
# Each chain is a source net and a sink port. Every chain gets a head next to its source and a tail next to
# its sink, so that the links to the ports stay short, and the rest follows a snake of horizontal bands.
proc stitch_group {flops sources sinks} {
  global block band_height
  set count [llength $sources]
  set used {}
  set first_stages {}
  foreach inst $flops {
    set second [second_stage $inst]
    if {$second ne ""} {
      dict set first_stages $inst 1
      dict set used $second 1
    }
  }
  set heads {}
  set tails {}
  foreach source $sources sink $sinks {
    set head [nearest_flop $flops [net_source $source] [dict merge $used $first_stages]]
    dict set used $head 1
    set tail [nearest_flop $flops [bterm_center $sink] [dict merge $used $first_stages]]
    dict set used $tail 1
    lappend heads $head
    lappend tails $tail
  }

  set ranked {}
  foreach inst $flops {
    if {[dict exists $used $inst]} continue
    lassign [inst_center $inst] x y
    set band [expr {-($y / $band_height)}]
    lappend ranked [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[dict exists $first_stages $inst]} {
      lappend order [second_stage $inst]
    }
  }

  set per_chain [expr {([llength $order] + $count - 1) / $count}]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {min($start + $per_chain, [llength $order])}]
    if {$end < [llength $order] && [dict exists $first_stages [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    set members [list [lindex $heads $chain] {*}[lrange $order $start [expr {$end - 1}]] [lindex $tails $chain]]
    set start $end

    set previous [lindex $sources $chain]
    foreach inst $members {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set sink [lindex $sinks $chain]
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    puts "stitch: [$sink getName] gets [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# Remove a net that drives nothing any more, with the buffers and ties that drove only it.
# Synthesis buffers the constant on an RTL scan output, and that buffer would keep the port's name.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "stitch: removing [$inst getName], which drove only [$net getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root $inst] $inst
  }
}
dict for {clock members} $flops {
  puts "stitch: [llength $members] scan flops on $clock"
}

# Chains 0 to 3 carry the core domain, and at the top they continue from u_tile3 through the top's own flops;
# chain 4 of the top carries the APB domain
set core_sources {}
set core_sinks {}
for {set chain 0} {$chain < 4} {incr chain} {
  set sink [$block findBTerm scan_out\[$chain\]]
  if {$level eq "aca_top"} {
    # Rename the link from u_tile3, which keeps feeding the top's own chain after the port leaves it
    # Under the port's name, the written netlist would join the link to the port and bypass those flops
    set link [$sink getNet]
    $link rename "scan_link_$chain"
    lappend core_sources $link
  } else {
    lappend core_sources [port_net scan_in\[$chain\]]
  }
  lappend core_sinks $sink
}
stitch_group [dict get $flops core_clk] $core_sources $core_sinks
if {$level eq "aca_top"} {
  stitch_group [dict get $flops apb_pclk] [list [port_net scan_in\[4\]]] [list [$block findBTerm scan_out\[4\]]]
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    puts "stitch: removing [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
