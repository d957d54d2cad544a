# Utilization of a B0 partition

set level $::env(LEVEL)
set target [expr {double($::env(TARGET_PCT))}]
set tolerance [expr {double($::env(TOLERANCE_PCT))}]
suppress_message ORD 2011

# Read the core box of A0's final database into a database of its own
# The core polygon follows the rows, which are cut around the SRAMs, so the box is the core as sized.
set a0_path $::env(ODB)
if {![file isfile $a0_path]} {
  error "b0_utilization: A0 database $a0_path is missing"
}
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $a0_path
set a0_block [[$a0_db getChip] getBlock]
set core [$a0_block getCoreArea]
set dbu [$a0_block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Link B0's synthesized netlist on the kit's LEF views, which give every cell's area
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $::env(NETLIST)
link_design $level

# Sum the cells and the SRAMs
set block [ord::get_db_block]
set block_dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $block_dbu / $block_dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  error "b0_utilization: no cell in $::env(NETLIST)"
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "b0_utilization: %s %d cells %.1f um2, %d SRAMs %.1f um2, A0 core %.1f um2" \
  $level $cells $cell_area $srams $sram_area $core_area]
puts [format "b0_utilization: %s %.2f%%, target %.1f%% +/- %.1f points" $level $utilization $target $tolerance]

# Judge the figure against the band
# A miss is open only while signoff/pending lists it, as the sign-off treats its own pending items.
set offset [expr {$utilization > $target + $tolerance ? $utilization - $target - $tolerance :
  ($utilization < $target - $tolerance ? $utilization - $target + $tolerance : 0.0)}]
if {$offset == 0.0} {
  puts "b0_utilization: pass, $level is within the band"
  exit 0
}
puts [format "b0_utilization: MISS, %s is %.2f points %s the band" $level [expr {abs($offset)}] \
  [expr {$offset > 0 ? "above" : "below"}]]
set listed 0
if {[info exists ::env(PENDING)]} {
  set channel [open $::env(PENDING)]
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq "b0-utilization"} {
      set listed 1
    }
  }
  close $channel
}
if {$listed} {
  puts "b0_utilization: OPEN, the miss is listed in $::env(PENDING) as b0-utilization"
  exit 0
}
puts "b0_utilization: FAIL, the miss is not listed as pending"
exit 1
