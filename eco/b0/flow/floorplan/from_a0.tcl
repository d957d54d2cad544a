# Floorplan held to A0

source [file join [file dirname [info script]] .. common.tcl]

# Read the floorplan that the level's own script made on the B0 netlist
read_db $build_dir/2_1_floorplan_script.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read A0's floorplan into a database of its own
if {![info exists ::env(ACA_A0_ODB)] || $::env(ACA_A0_ODB) eq ""} {
  error "from_a0: no A0 database given (ACA_A0_ODB)"
}
set a0_path [file normalize $::env(ACA_A0_ODB)]
if {![file isfile $a0_path]} {
  error "from_a0: A0 database $a0_path is missing"
}
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $a0_path
set a0_block [[$a0_db getChip] getBlock]
puts "from_a0: $level against $a0_path"

set differences 0

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set result {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend result [list [$point getX] [$point getY]]
  }
  return $result
}

# Compare two dicts of items by name, and count what is missing or differs
proc compare_items {what b0_items a0_items} {
  global differences
  set found {}
  dict for {name value} $a0_items {
    if {![dict exists $b0_items $name]} {
      lappend found "$name missing in B0"
    } elseif {[dict get $b0_items $name] ne $value} {
      lappend found "$name is {[dict get $b0_items $name]} in B0, {$value} in A0"
    }
  }
  dict for {name value} $b0_items {
    if {![dict exists $a0_items $name]} {
      lappend found "$name missing in A0"
    }
  }
  if {[llength $found] == 0} {
    if {[dict size $a0_items] <= 3} {
      puts "from_a0: ok   $what: [join [dict keys $a0_items] {, }] equal"
    } else {
      puts "from_a0: ok   $what: [dict size $a0_items] equal"
    }
    return
  }
  incr differences [llength $found]
  puts "from_a0: FAIL $what: [llength $found] differences"
  foreach line [lrange $found 0 9] {
    puts "from_a0:        $line"
  }
}

proc outline {block} {
  dict create die [polygon_points [$block getDieAreaPolygon]] core [polygon_points [$block getCoreAreaPolygon]] \
    dbu [$block getDbUnitsPerMicron]
}

proc macros {block} {
  set items {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set items [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return $items
}

proc rows {block} {
  set items {}
  foreach row [$block getRows] {
    dict set items [$row getName] [list [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  return $items
}

proc taps {block} {
  set items {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]} continue
    dict set items [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $items
}

proc signal_pins {block} {
  set items {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set items [$bterm getName] [list [$bterm getIoType] {*}[pin_shapes $bterm]]
  }
  return $items
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [list [$bpin getPlacementStatus] [lsort $boxes]]
  }
  return [lsort $shapes]
}

# Check what the level's script made from the same settings
# The rows and taps are cut around the macros, so a macro in another place cannot be set here and fails.
compare_items outline [outline $block] [outline $a0_block]
compare_items macros [macros $block] [macros $a0_block]
compare_items rows [rows $block] [rows $a0_block]
compare_items "tap cells" [taps $block] [taps $a0_block]

# Check the pin names and directions
set a0_pins [signal_pins $a0_block]
set pin_names {}
dict for {name value} [signal_pins $block] {
  dict set pin_names $name [lindex $value 0]
}
compare_items "pin names and directions" $pin_names [dict map {name value} $a0_pins {lindex $value 0}]

# Take every signal pin's layer, place and shape from A0
# The pins are set rather than checked, because the pin placer may order them otherwise on a changed netlist.
set moved 0
dict for {name value} $a0_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [lrange $value 1 end] eq [pin_shapes $bterm]} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach a0_pin [[$a0_block findBTerm $name] getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$a0_pin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus [$a0_pin getPlacementStatus]
  }
  incr moved
}
puts "from_a0: pins taken from A0, $moved of [dict size $a0_pins] moved"
compare_items "pin shapes" [signal_pins $block] $a0_pins

if {$differences > 0} {
  error "from_a0: $differences differences from A0 that cannot be set"
}
save_stage 2_1_floorplan
