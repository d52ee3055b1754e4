set target 53.0
set tolerance 2.0

if {![info exists ::env(METRICS_ODB)] || ![file exists $::env(METRICS_ODB)]} {
  puts "FAIL utilization: no database (set METRICS_ODB to the floorplan database after scan replacement)"
  exit 1
}
read_db $::env(METRICS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL utilization: the database has no core area"
  exit 1
}

# CELLS AND MACROS
# Resizer and clock tree cells show that the database is past the start, so the figure would not be the
# starting utilization. Their names are the ones that the resizer and the tree builder give.
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set scan_flops 0
set late_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {[string match sg13g2_df* $name]} { incr plain_flops }
  if {[regexp {^(input|output|place|fanout|load_slew|rebuffer|split|wire|max_length|hold|clkload)[0-9]|^clkbuf_} [$inst getName]]} {
    incr late_cells
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "standard cells %.0f um2 (%d scan flops), macros %.0f um2, core %.0f um2" \
  $cell_area $scan_flops $macro_area $core_area]
puts [format "starting utilization %.2f%%, target %.0f%% +- %.0f points" $utilization $target $tolerance]

# VERDICT
set failed 0
if {$scan_flops == 0 || $plain_flops > 0} {
  puts "FAIL utilization: $plain_flops flops are not scan flops, so the database is from before scan replacement"
  set failed 1
}
if {$late_cells > 0} {
  puts "FAIL utilization: $late_cells resizer or clock tree cells, so the database is from after repair"
  set failed 1
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL utilization: %.2f%% is %.2f points off %.0f%%" $utilization [expr {$utilization - $target}] $target]
  set failed 1
}
if {$failed} { exit 1 }
puts "PASS utilization"
