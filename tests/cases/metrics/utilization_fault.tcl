read_db $::env(METRICS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]

set count [expr {int(ceil(0.05 * $core_area / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer "extra_buffer_$i"
}
puts "added $count buffers"
write_db $::env(FAULT_ODB)
