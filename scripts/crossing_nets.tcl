# Nets that join the middle band to a bank channel east of the front end, grouped by the units at their
# ends. METRICS_ODB names the database.
read_db $::env(METRICS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANDS
set rows {}
set array_west ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set rows [$box yMin] [$box yMax]
  if {$array_west eq "" || [$box xMin] < $array_west} { set array_west [$box xMin] }
}
set bottoms [lsort -integer [dict keys $rows]]
if {[llength $bottoms] != 4} { error "crossing_nets: [llength $bottoms] SRAM rows found, expected 4" }
set ::band_edges [list [dict get $rows [lindex $bottoms 1]] [lindex $bottoms 2]]

proc band {y} {
  lassign $::band_edges bottom top
  if {$y >= $bottom && $y <= $top} { return mid }
  return channel
}

proc unit {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_core\.g_(lane|bank))\[[0-9]+\]} $name -> unit]} { return "$unit\[\]" }
  if {[regexp {^(u_core\.u_[a-z_]+)} $name -> unit]} { return $unit }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
  return ""
}

# COUNT
set groups {}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set bands {}
  set units {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found || $x <= $array_west} continue
    set where [band $y]
    dict set bands $where 1
    set name [unit [[$iterm getInst] getName]]
    if {$name ne ""} { dict set units "$name in $where" 1 }
  }
  if {[dict size $bands] < 2} continue
  incr total
  set key [join [lsort [dict keys $units]] ", "]
  if {$key eq ""} { set key "unnamed cells only" }
  dict incr groups $key
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "%6d  %s" $count $key]
}
puts "crossing_nets: $total nets join the middle band to a channel east of x = [expr {$array_west / $dbu}] um"
