# A database with one spare cluster taken out, for scripts/metrics/spare_reach.tcl to reject.
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set cluster 7

set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_${cluster}_* [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 0 }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match spare_${cluster}_* [$net getName]]} { odb::dbNet_destroy $net }
}
if {!$removed} { error "no cell of spare cluster $cluster in $::env(SPARES_ODB)" }
puts "took out spare cluster $cluster, $removed cells"

write_db $::env(BAD_ODB)
