# SLVT copy of a database for the share check's self-test

read_db $::env(ODB)
set db [ord::get_db]

# Swap every LVT cell that has an SLVT twin
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "slvt_copy: $swapped cells swapped to SLVT"
write_db $::env(OUT)
