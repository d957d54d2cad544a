# Top IR drop with spread partition currents

set project_root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "ir_spread: FAIL $message"
  exit 1
}

# Take the inputs from the environment, because openroad passes no arguments to a script
set odb_file [setting ODB $project_root/build/aca_top/6_final.odb]
set power_file [setting POWER $project_root/build/signoff/aca_top/ir/VDD.tcl]
set limit [setting LIMIT 2.0]
set spread [setting SPREAD 1]
set sink_pitch [setting PITCH 2.7]
set power_scale [setting SCALE 1.0]
set supply 0.7
set nets {VDD VSS}
if {$spread} {
  set mode spread
} else {
  set mode lumped
}
foreach value [list $limit $power_scale $sink_pitch] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "LIMIT, SCALE and PITCH must be positive numbers, not $value"
  }
}
set out_dir [setting OUT $project_root/build/ir_work/$mode]
file mkdir $out_dir
foreach path [list $odb_file $power_file] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Read the power table, either the sign-off's instance table or its list of watts per instance
proc read_power {path} {
  set watts [dict create]
  set handle [open $path]
  if {[string match *.tsv $path]} {
    set header [split [gets $handle] \t]
    set name_column [lsearch -exact $header instance]
    set power_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $power_column < 0} {
      fail "$path has no instance or total_w column"
    }
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      set value [lindex $fields $power_column]
      if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
        fail "unparsed line in $path: $line"
      }
      dict set watts [lindex $fields $name_column] $value
    }
  } else {
    while {[gets $handle line] >= 0} {
      if {[regexp {^set ::so::watts \[list (.*)\]$} $line -> body]} {
        if {[catch {llength $body} count] || $count % 2} {
          fail "watts list in $path is not a list of pairs"
        }
        foreach {name value} $body {
          if {![string is double -strict $value]} {
            fail "power of $name in $path is not a number: $value"
          }
          dict set watts $name $value
        }
      }
    }
  }
  close $handle
  if {[dict size $watts] == 0} {
    fail "no instance power in $path"
  }
  return $watts
}

puts "ir_spread: $mode mode, database $odb_file"
puts "ir_spread: power table $power_file"
set watts [read_power $power_file]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the layer resistances the sign-off uses, in ohm per square and ohm per cut
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {name ohms} $resistances {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    fail "no layer $name in the technology"
  }
  $layer setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Check that every supply pin lies on one layer, which is then the feed
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "no net $name"
  }
  set pin_layers {}
  set pin_boxes 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
        incr pin_boxes
      }
    }
  }
  if {[dict size $pin_layers] != 1} {
    fail "$name pins must lie on one layer, found [dict keys $pin_layers]"
  }
  puts "ir_spread: $name feed is $pin_boxes pin shapes on [dict keys $pin_layers]"
}

# Give every instance its power from the table
set blocks {}
set top_power 0.0
set block_power 0.0
set matched 0
set unlisted 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [expr {$power_scale * [dict get $watts $name]}]
    incr matched
  } else {
    set power 0.0
    incr unlisted
  }
  if {[[$inst getMaster] isBlock]} {
    if {$power <= 0} {
      fail "hardened block $name has no power in the table"
    }
    lappend blocks $inst $power
    set block_power [expr {$block_power + $power}]
  } else {
    set top_power [expr {$top_power + $power}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
}
if {$matched != [dict size $watts]} {
  fail "[expr {[dict size $watts] - $matched}] table entries match no instance"
}
puts [format "ir_spread: %d instances from the table, %d unlisted ones take no power" $matched $unlisted]
puts [format "ir_spread: top cells %.2f mW, hardened blocks %.2f mW (scale %s)" \
  [expr {1e3 * $top_power}] [expr {1e3 * $block_power}] $power_scale]

# Replace each block's lumped current by small sinks along its pin straps
# A sink is an instance of a one-pin master whose pin is a short piece of the strap, so the
# solver attaches its current to the strap at that point. The masters go through a LEF file
# because the timing network only learns of masters that are read in.
set sink_prefix ir_sink
set sink_owner [dict create]
if {$spread} {
  set unit [$block getDbUnitsPerMicron]
  set pitch [expr {round($sink_pitch * $unit)}]
  set sinks {}
  set masters [dict create]
  foreach {inst power} $blocks {
    set inst_name [$inst getName]
    foreach name $nets {
      set net [$block findNet $name]
      set pieces {}
      set top_layer -1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          set level [$layer getRoutingLevel]
          if {$level > $top_layer} {
            set top_layer $level
            set pieces {}
          }
          if {$level == $top_layer} {
            lappend pieces [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      if {[llength $pieces] == 0} {
        fail "$inst_name has no $name pin shape"
      }

      # Place the sinks at an even pitch along every strap
      set positions {}
      foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        set count [expr {max(1, round(double($length) / $pitch))}]
        set step [expr {double($length) / $count}]
        set size [expr {min($width, $pitch / 2)}]
        if {$horizontal} {
          set size_x $size
          set size_y $width
        } else {
          set size_x $width
          set size_y $size
        }
        set master_name ${sink_prefix}_[[$inst getMaster] getName]_${name}_${size_x}x${size_y}
        dict set masters $master_name [list $name [$net getSigType] $layer $size_x $size_y]
        for {set k 0} {$k < $count} {incr k} {
          set offset [expr {round(($k + 0.5) * $step)}]
          if {$horizontal} {
            set x [expr {$x0 + $offset - $size_x / 2}]
            set y $y0
          } else {
            set x $x0
            set y [expr {$y0 + $offset - $size_y / 2}]
          }
          lappend positions [list $master_name $x $y]
        }
      }
      set share [expr {$power / [llength $positions]}]
      lappend sinks $inst_name $name $share $positions
      puts [format "ir_spread: %s %s spread over %d sinks on %d %s straps, %.3f mW each" \
        $inst_name $name [llength $positions] [llength $pieces] [lindex $pieces 0 0] [expr {1e3 * $share}]]
    }
  }

  # Write the sink masters and read them in
  set lef_file $out_dir/ir_sinks.lef
  set handle [open $lef_file w]
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  dict for {master_name entry} $masters {
    lassign $entry name type layer size_x size_y
    set width [expr {double($size_x) / $unit}]
    set height [expr {double($size_y) / $unit}]
    puts $handle "MACRO $master_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    puts $handle "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER $layer ;"
    puts $handle "        RECT 0 0 $width $height ;\n    END\n  END $name\nEND $master_name\n"
  }
  puts $handle "END LIBRARY"
  close $handle
  read_lef -library $lef_file

  # Create the sinks and move each block's power onto them
  foreach {inst_name name share positions} $sinks {
    set net [$block findNet $name]
    set serial 0
    foreach position $positions {
      lassign $position master_name x y
      set sink_name ${sink_prefix}_${inst_name}_${name}_[incr serial]
      set sink_inst [odb::dbInst_create $block [$db findMaster $master_name] $sink_name]
      $sink_inst setLocation $x $y
      $sink_inst setPlacementStatus FIRM
      [$sink_inst findITerm $name] connect $net
      psm::set_inst_power $sink_inst [sta::cmd_scene] $share
      dict set sink_owner $sink_name $inst_name
    }
  }
  foreach {inst power} $blocks {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  }
}

# Solve each net and find the worst node of each region
set failures {}
set block_names {}
foreach {inst power} $blocks {
  lappend block_names [$inst getName]
}
foreach name $nets {
  set voltage_file $out_dir/$name.voltage.csv
  set current_file $out_dir/$name.current.csv
  file delete -force $voltage_file $current_file
  puts "ir_spread: solving $name"
  if {[catch {analyze_power_grid -net $name -voltage_file $voltage_file -enable_em -em_outfile $current_file} error]} {
    fail "the solver stopped on $name: $error"
  }
  if {![file exists $voltage_file]} {
    fail "the solver wrote no $voltage_file"
  }

  set worst [dict create]
  set handle [open $voltage_file]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected header in $voltage_file: $header"
  }
  set rows 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $voltage_file: $line"
    }
    lassign $fields inst_name terminal layer x y volts
    set inst_name [string map {\\ {}} $inst_name]
    if {[dict exists $sink_owner $inst_name]} {
      set region [dict get $sink_owner $inst_name]
    } elseif {$inst_name in $block_names} {
      set region $inst_name
    } else {
      set region top
    }
    set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
    if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop $inst_name $x $y]
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    fail "no node voltage in $voltage_file"
  }

  # Report the net, then each region
  set net_worst {-1}
  dict for {region entry} $worst {
    if {[lindex $entry 0] > [lindex $net_worst 0]} {
      set net_worst [concat $entry $region]
    }
  }
  lassign $net_worst drop inst_name x y region
  puts [format "ir_spread: %s worst drop %.2f mV (%.2f%%) in %s at %s (%s, %s)" \
    $name [expr {1e3 * $drop}] [expr {100 * $drop / $supply}] $region $inst_name $x $y]
  foreach region [concat top $block_names] {
    if {![dict exists $worst $region]} {
      fail "$name has no node in region $region"
    }
    lassign [dict get $worst $region] drop inst_name x y
    set percent [expr {100 * $drop / $supply}]
    puts [format "ir_spread: %s %-10s %6.2f mV %5.2f%% at %s (%s, %s)" \
      $name $region [expr {1e3 * $drop}] $percent $inst_name $x $y]
    if {$percent > $limit} {
      lappend failures [format "%s %s %.2f%%" $name $region $percent]
    }
  }
}

if {[llength $failures]} {
  fail "over the $limit% limit: [join $failures {, }]"
}
puts "ir_spread: pass, every region within $limit%"
