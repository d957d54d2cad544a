# Cell area by origin, stage by stage

set level $::env(LEVEL)
set paths [regexp -all -inline {\S+} $::env(ODBS)]
if {![llength $paths]} {
  puts "area_classes: no database given in ODBS"
  exit 1
}

set classes {synthesis scan pin_buffers design_repair setup_repair hold clock swap_eco taps ties fill sram partition unclassified}
set titles {
  synthesis "logic from synthesis" scan "scan replacement" pin_buffers "pin buffers" design_repair "design repair"
  setup_repair "setup repair" hold "hold buffers" clock "clock tree" swap_eco "swap ECO" taps "taps"
  ties "tie cells" fill "fill and decap" sram "SRAM macros" partition "partition macros" unclassified "unclassified"
}

# Name the class of an instance from its master, then from its name
# Each rule gives a class, a label for the listing and a pattern. Tool prefixes are tried ahead of the
# synthesis names, because a clock buffer's name can carry a hierarchical net name (clkbuf_0_u_gate.gated_clk).
set master_rules {
  taps  TAPCELL*         {^TAPCELL}
  ties  TIEHI/TIELO      {^TIE(HI|LO)}
  fill  FILLER*          {^FILLER}
  fill  DECAP*           {^DECAP}
}
set name_rules {
  pin_buffers   input*                  {^input\d+$}
  pin_buffers   output*                 {^output\d+$}
  hold          hold*                   {^hold\d+$}
  clock         clkbuf_sram_*           {^clkbuf_sram_\d+$}
  clock         clkbuf_trunk_*          {^clkbuf_trunk_\d+$}
  clock         clkbuf_tap_*            {^clkbuf_tap_}
  clock         clkbuf_delay_*          {^clkbuf_delay_\d+$}
  clock         clkbuf_split_*          {^clkbuf_split_\d+$}
  clock         clkbuf_leaf_*           {^clkbuf_leaf_\d+_}
  clock         clkbuf_regs_*           {^clkbuf_regs_\d+_}
  clock         clkbuf_N_*              {^clkbuf_\d+_}
  clock         clkload*                {^clkload\d+$}
  clock         delaybuf*               {^delaybuf_?\d+}
  design_repair place*                  {^place\d+$}
  design_repair wire*                   {^wire\d+$}
  design_repair load_slew*              {^load_slew\d+$}
  design_repair max_cap*                {^max_cap\d+$}
  design_repair fanout*                 {^fanout\d+$}
  design_repair pin_buffer_*            {^pin_buffer_\d+$}
  setup_repair  rebuffer*               {^rebuffer\d+$}
  setup_repair  split*                  {^split\d+$}
  setup_repair  clone*                  {^clone\d+$}
  synthesis     _N_                     {^_\d+_$}
  synthesis     yosys_flop              {\$_(S?DFF|DLATCH|ALDFF|DFFSR)}
  synthesis     rtl_instance            {^u_[^ ]*$}
}

proc classify {name master_name is_block} {
  global master_rules name_rules
  if {$is_block} {
    if {[string match fakeregfile* $master_name]} {
      return {sram fakeregfile*}
    }
    return [list partition $master_name]
  }
  foreach {class label pattern} $master_rules {
    if {[regexp $pattern $master_name]} {
      return [list $class $label]
    }
  }
  foreach {class label pattern} $name_rules {
    if {[regexp $pattern $name]} {
      return [list $class $label]
    }
  }
  return {unclassified unclassified}
}

# Tell what a master change is
proc change_kind {old new} {
  if {[regexp {^DFF[HL]QNx} $old] && [regexp {^SDF[HL]x} $new]} {
    return scan
  }
  if {[regsub {_ASAP7_75t_L$} $old {} old_base] && [regsub {_ASAP7_75t_SL$} $new {} new_base] && $old_base eq $new_base} {
    return slvt
  }
  if {[regsub {_ASAP7_75t_SL$} $old {} old_base] && [regsub {_ASAP7_75t_L$} $new {} new_base] && $old_base eq $new_base} {
    return lvt
  }
  return resize
}

proc dict_get_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc dict_add {dictionary key value} {
  dict set dictionary $key [expr {[dict_get_or $dictionary $key 0.0] + $value}]
  return $dictionary
}

proc um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc polygon_area {polygon} {
  global dbu
  set points [$polygon getPoints]
  set area 0.0
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set area [expr {$area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($area) / 2 / $dbu / $dbu}]
}

# Keep a ledger per instance of the area each class gave it
# An instance enters under the class of its name. A later change of master is booked to the class that
# made it: a plain flop turned scan flop to the scan replacement, an LVT cell turned SLVT in the ECO stage to
# the swap ECO, and any other resize to setup repair. A removed instance takes its whole ledger along.
set ledger [dict create]
set previous [dict create]
set stages {}
foreach path $paths {
  set stage [file rootname [file tail $path]]
  if {$stage in $stages} {
    set stage [file tail [file dirname $path]]/$stage
  }
  lappend stages $stage
  puts "area_classes: reading $path"
  if {![file isfile $path]} {
    puts "area_classes: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "area_classes: cannot read $path: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
    puts "area_classes: $path holds no block"
    exit 1
  }
  set dbu [$block getDbUnitsPerMicron]
  set first [expr {[llength $stages] == 1}]

  # Walk the instances against the previous database
  set current [dict create]
  set patterns [dict create]
  set changes [dict create]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [um2 $master]
    lassign [classify $name $master_name [$master isBlock]] class label
    dict set current $name [list $master_name $area $class]
    dict update patterns $label entry {
      if {![info exists entry]} {
        set entry [list $class 0 0.0 "$name ($master_name)"]
      }
      lset entry 1 [expr {[lindex $entry 1] + 1}]
      lset entry 2 [expr {[lindex $entry 2] + $area}]
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$class ne "fill"} {
      set cell_area [expr {$cell_area + $area}]
    }

    if {$first || ![dict exists $previous $name]} {
      # Count a flop that is already a scan flop at its plain twin, the rest as scan replacement
      set entry [list $class $area]
      if {$first && $class eq "synthesis" && [regexp {^SDF([HL])x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        set twin [$db findMaster DFF${edge}QNx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
          set entry [list synthesis [um2 $twin] scan [expr {$area - [um2 $twin]}]]
        }
      }
      dict set ledger $name $entry
      if {!$first} {
        dict incr changes "added $class"
        dict set changes "added_area $class" [expr {[dict_get_or $changes "added_area $class" 0.0] + $area}]
      }
      continue
    }
    lassign [dict get $previous $name] old_master old_area
    if {$old_master eq $master_name} continue
    switch [change_kind $old_master $master_name] {
      scan {set booked scan}
      slvt {set booked [expr {[string match *eco* $stage] ? "swap_eco" : "setup_repair"}]; dict incr changes "to SLVT"}
      lvt {set booked [expr {[string match *eco* $stage] ? "swap_eco" : "setup_repair"}]; dict incr changes "to LVT"}
      default {set booked setup_repair; dict incr changes "resized"}
    }
    dict incr changes "changed $booked"
    dict set ledger $name [dict_add [dict get $ledger $name] $booked [expr {$area - $old_area}]]
  }

  # Take the removed instances out of the ledger
  if {!$first} {
    dict for {name entry} $previous {
      if {[dict exists $current $name]} continue
      set class [lindex $entry 2]
      dict incr changes "removed $class"
      dict set changes "removed_area $class" [expr {[dict_get_or $changes "removed_area $class" 0.0] + [lindex $entry 1]}]
      dict unset ledger $name
    }
  }

  # Sum the ledger by class
  set sums [dict create]
  set counts [dict create]
  foreach class $classes {
    dict set sums $class 0.0
    dict set counts $class 0
  }
  dict for {name entry} $ledger {
    dict incr counts [lindex [dict get $current $name] 2]
    foreach {class area} $entry {
      dict set sums $class [expr {[dict get $sums $class] + $area}]
    }
  }
  dict set counts scan [expr {[dict_get_or $changes "changed scan" 0]}]
  dict set counts swap_eco [expr {[dict_get_or $changes "changed swap_eco" 0]}]
  set core_area [polygon_area [$block getCoreAreaPolygon]]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  dict set results $stage [dict create sums $sums counts $counts cells $cell_area macros $macro_area \
    core $core_area utilization $utilization changes $changes]

  # Report the patterns with an example each
  foreach class $classes {
    dict for {label entry} $patterns {
      lassign $entry pattern_class count area example
      if {$pattern_class ne $class} continue
      puts [format "area_classes: %-10s %-14s %-16s %6d cells %10.2f um2  e.g. %s" $stage $class $label $count $area $example]
    }
  }
  if {[dict exists $patterns unclassified]} {
    set examples {}
    dict for {name entry} $current {
      if {[lindex $entry 2] eq "unclassified" && [llength $examples] < 8} {
        lappend examples "$name ([lindex $entry 0])"
      }
    }
    puts "area_classes: $stage unclassified [lindex [dict get $patterns unclassified] 1] cells, such as [join $examples {, }]"
  }
  if {!$first} {
    set parts {}
    foreach key [lsort [dict keys $changes]] {
      if {[string match *_area* $key]} continue
      set value [dict get $changes $key]
      if {[regexp {^(added|removed) (\w+)$} $key -> kind class]} {
        append value [format " (%.1f um2)" [dict get $changes "${kind}_area $class"]]
      }
      lappend parts "$key $value"
    }
    if {![llength $parts]} {
      set parts {"no change"}
    }
    puts "area_classes: $stage against [lindex $stages end-1]: [join $parts {, }]"
  }
  puts [format "area_classes: %s cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
    $stage $cell_area $macro_area $core_area $utilization]

  set previous $current
  odb::dbDatabase_destroy $db
}

# Print the areas and the growth by stage
proc table_line {first values format} {
  set line [format "%-22s" $first]
  foreach value $values {
    append line [format $format $value]
  }
  return $line
}
set width [expr {max(11, [tcl::mathfunc::max {*}[lmap stage $stages {string length $stage}]] + 2)}]
set text_format "%${width}s"
set area_format "%${width}.1f"
puts "\narea_classes: $level area by class in um2 (count in the second table)"
puts [table_line class $stages $text_format]
foreach class $classes {
  puts [table_line [dict get $titles $class] [lmap stage $stages {dict get $results $stage sums $class}] $area_format]
}
puts [table_line "cells without fill" [lmap stage $stages {dict get $results $stage cells}] $area_format]
puts [table_line "macros" [lmap stage $stages {dict get $results $stage macros}] $area_format]
puts [table_line "core" [lmap stage $stages {dict get $results $stage core}] $area_format]
puts [table_line "utilization %" [lmap stage $stages {dict get $results $stage utilization}] "%${width}.2f"]

puts "\narea_classes: $level instance count by class, for scan and swap ECO the master changes made in that stage"
puts [table_line class $stages $text_format]
foreach class $classes {
  puts [table_line [dict get $titles $class] [lmap stage $stages {dict get $results $stage counts $class}] "%${width}d"]
}

if {[llength $stages] > 1} {
  set steps [lrange $stages 1 end]
  puts "\narea_classes: $level growth by stage in um2"
  puts [table_line class $steps $text_format]
  foreach class $classes {
    set values {}
    foreach stage $steps before [lrange $stages 0 end-1] {
      lappend values [expr {[dict get $results $stage sums $class] - [dict get $results $before sums $class]}]
    }
    puts [table_line [dict get $titles $class] $values "%+${width}.1f"]
  }
  set values {}
  foreach stage $steps before [lrange $stages 0 end-1] {
    lappend values [expr {[dict get $results $stage cells] - [dict get $results $before cells]}]
  }
  puts [table_line "cells without fill" $values "%+${width}.1f"]
}
