read_db $::env(METRICS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {double([$delay getWidth]) * [$delay getHeight] / $dbu / $dbu}]

set total 0.0
set hold 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total [expr {$total + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { set hold [expr {$hold + $area}] }
}

set count 0
while {$hold < 0.10 * $total} {
  odb::dbInst_create $block $delay "hold[expr {900000 + $count}]"
  set hold [expr {$hold + $delay_area}]
  set total [expr {$total + $delay_area}]
  incr count
}
puts "added $count delay cells"
write_db $::env(FAULT_ODB)
