# Routed clock ECO of the top: the partitions' branches and the registers on branch nets
#
# The flat timing of the B0 top in run clean-4 put every partition boundary over its 30 ps at the slow corner
# (42.5 to 51.5 ps), for two causes that the top's own sign-off, with the partitions as macros, does not show:
# - The partitions' registers saw the clock 15 to 25 ps ahead of the top's registers. The tree stage balances
#   each branch on placement parasitics, and routing made the branches about 20 ps faster (u_tile0's tap at
#   241 ps routed, 262 ps at the tree stage), while the register tree stayed within 5 ps of its estimate.
# - The tree builder hung u_reset_control.frontend_rst_n, a register behind the front end's reset port, on a
#   branch net of the register tree, one leaf stage short of the other registers: 413 ps at the slow corner,
#   44 ps ahead of the top's mean.
# A flat timing session of that build with the changes below edited in (functional mode, the new nets without
# parasitics) gave every boundary within 25.3 ps at the slow corner and 25.6 ps at the fast one. The level's own
# sign-off and the flat timing judge the routed result.

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 5_3_eco
set block [ord::get_db_block]
set db [ord::get_db]

# The stage that each partition's branch gets in front of its tap
set branch_cells {
  u_tile0 BUFx4_ASAP7_75t_L
  u_tile1 BUFx4_ASAP7_75t_L
  u_tile2 BUFx4_ASAP7_75t_L
  u_tile3 BUFx4_ASAP7_75t_L
}
# The taps that take a smaller size: the front end's branch is a few ps early, less than a stage
set tap_cells {
  u_frontend BUFx2_ASAP7_75t_L
}
# The buffer that a register on a branch net gets, beside it
set leaf_cell BUFx4_ASAP7_75t_L

# Report when the registers behind each partition's tap see the clock, against the top's own registers, on the
# session's parasitics. The partition's mean comes from its timing view's clock file, as the tree stage reads it.
proc report_branches {title} {
  global block build_dir
  sta::worst_slack_cmd max
  set lines {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [get_pins clkbuf_tap_$name/Y]
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      lassign $key clock corner
      if {$clock eq "core_clk"} {
        dict set found $corner [expr {$time * 1e12}]
      }
    }
    foreach corner {slow fast} {
      set channel [open $build_dir/../$master/${master}_$corner.clock]
      regexp {mean_clock_arrival_ps\s+(-?[0-9.]+)} [read $channel] -> inside
      close $channel
      lappend lines [format "clock_eco: %s %-10s %-5s tap %.1f ps, registers %.1f ps, top %.1f ps" $title $name \
        $corner [dict get $found $corner] [expr {[dict get $found $corner] + $inside}] \
        [mean_clock_arrival core_clk $corner]]
    }
  }
  puts [join $lines "\n"]
}

# Keep every placed cell where it is, so that only the new buffers are legalized
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
set touched {}
set index 0

# Put a clock buffer in front of a pin, at a point, and mark its net as a clock net
proc add_clock_buffer {pin_name cell location name} {
  global block touched
  set pin [get_pins $pin_name]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
    -buffer_name clkbuf_eco_$name -net_name clknet_eco_$name
  # The command may number the names that it is given, so the new net is found from the pin
  set net [[sta::sta_to_db_pin $pin] getNet]
  $net setSigType CLOCK
  lappend touched $net
  puts "clock_eco: $cell in front of $pin_name"
}
proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Delay each listed partition's branch in front of its tap
dict for {name cell} $branch_cells {
  set tap [$block findInst clkbuf_tap_$name]
  if {$tap eq "NULL"} {
    error "clock_eco: no tap clkbuf_tap_$name"
  }
  add_clock_buffer clkbuf_tap_$name/A $cell [location_of $tap] branch_$name
}

# Resize the listed taps in place, and reroute their nets
dict for {name cell} $tap_cells {
  set tap [$block findInst clkbuf_tap_$name]
  if {$tap eq "NULL"} {
    error "clock_eco: no tap clkbuf_tap_$name"
  }
  $tap swapMaster [$db findMaster $cell]
  $tap setPlacementStatus PLACED
  foreach pin {A Y} {
    lappend touched [[$tap findITerm $pin] getNet]
  }
  puts "clock_eco: clkbuf_tap_$name resized to $cell"
}

# Give each register on a branch net (a net into leaf buffers) a leaf buffer of its own
# Clock gates hang on branch nets by design and keep their place.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal]} continue
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      incr leaves
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {!$leaves} continue
  foreach iterm $sinks {
    set inst [$iterm getInst]
    add_clock_buffer [$inst getName]/[[$iterm getMTerm] getName] $leaf_cell [location_of $inst] leaf_$moved
    incr moved
  }
}
puts "clock_eco: $moved registers on branch nets given a leaf buffer"
if {$moved != 1} {
  error "clock_eco: found $moved registers on branch nets, where the flat timing showed one"
}

detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Reroute the nets whose pins changed
foreach net $touched {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/5_3_clock_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $build_dir/5_3_clock_failed.odb
  error "clock_eco: detailed routing left $violations violations"
}

# Fill the rows again and save
set fill_masters {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage 5_3_eco

# Report the branches on the extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/5_3_clock.spef
write_spef $spef
file delete $level.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_branches after
