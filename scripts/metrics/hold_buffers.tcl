set limit 8.0

# The resizer names every cell of its hold repair hold<number>, in the tree step and after global routing.
set pattern {^hold[0-9]+$}
if {[info exists ::env(METRICS_HOLD_PATTERN)]} { set pattern $::env(METRICS_HOLD_PATTERN) }

if {![info exists ::env(METRICS_ODB)] || ![file exists $::env(METRICS_ODB)]} {
  puts "FAIL hold buffers: no database (set METRICS_ODB to the final database)"
  exit 1
}
read_db $::env(METRICS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Standard cells are the CORE class, so fill, decap and antenna cells count for neither side.
set total 0.0
set hold 0.0
set tree 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total [expr {$total + $area}]
  if {[string match clkbuf_* [$inst getName]]} { incr tree }
  if {![regexp $pattern [$inst getName]]} continue
  set hold [expr {$hold + $area}]
  dict incr masters [$master getName]
}

# VERDICT
if {$tree == 0} {
  puts "FAIL hold buffers: no clock tree buffers, so the database is from before hold repair"
  exit 1
}
set count [tcl::mathop::+ 0 {*}[dict values $masters]]
if {$count == 0} {
  puts "FAIL hold buffers: no cell matches $pattern, which would read as 0% if the resizer had named its cells otherwise"
  exit 1
}
set share [expr {100.0 * $hold / $total}]
dict for {name number} $masters { puts [format "%6d %s" $number $name] }
puts [format "hold buffers %d, %.0f um2 of %.0f um2 standard-cell area: %.2f%%, limit under %.0f%%" \
  $count $hold $total $share $limit]
if {$share >= $limit} {
  puts [format "FAIL hold buffers: %.2f%% is not under %.0f%%" $share $limit]
  exit 1
}
puts "PASS hold buffers"
