# SLVT share of the standard cells

read_db $::env(ODB)
set limit 0.25
set counts {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "vt_share: %d cells, LVT %d, SLVT %d, RVT %d, SLVT share %.1f%%" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] [expr {100 * $share}]]
if {$share > $limit} {
  puts [format "vt_share: FAIL, over %.0f%%" [expr {100 * $limit}]]
  exit 1
}
puts "vt_share: pass"
