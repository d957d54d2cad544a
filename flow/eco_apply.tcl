# Routed timing ECO, applied

source [file join [file dirname [info script]] back_end.tcl]
load_back_end_stage 5_2_route
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the planned cells to their twins
set channel [open $build_dir/5_3_eco_swaps.txt]
set count 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name twin
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $twin"
  }
  $inst swapMaster $master
  incr count
}
close $channel
puts "eco: $count cells swapped"
save_stage 5_3_eco
