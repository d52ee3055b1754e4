# The spare step on release 2.0's global placement with its spares taken out, allowed no cluster for
# coverage. Some register then stays beyond the reach, so the step must stop.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
}
puts "took out $removed spare cells"

set ::env(SPARES_COVER_LIMIT) 0
uplevel #0 [list source $::env(PROJECT_DIR)/flow/spares.tcl]
puts "spares_stop: the spare step did not stop"
