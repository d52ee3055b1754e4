# A database in which spare_15_mux2 is taken as the PADDED_WORDS fix takes it, its inputs on signal nets.
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare [$block findInst spare_15_mux2]
if {$spare eq "NULL"} { error "no spare_15_mux2 in $::env(SPARES_ODB)" }
set tie [[$spare findITerm S] getNet]
foreach term {A0 A1 S} {
  if {[[$spare findITerm $term] getNet] ne $tie || ![string match spare_15_low_* [$tie getName]]} {
    error "spare_15_mux2/$term is not on its tie net in $::env(SPARES_ODB), so the spare is not free"
  }
}
set box [$spare getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# NEARBY NETS
# Output nets of the cells within 20 um, nearest driver first. Clock nets, nets to ports, dont_touch nets
# and the spares' own nets are left alone.
set window [expr {20 * $dbu}]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  set cell_box [$inst getBBox]
  if {abs([$cell_box xMin] - $x) > $window || abs([$cell_box yMin] - $y) > $window} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] || [string match clknet* [$net getName]]} continue
    set clock 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] in {CLK GATE} || [[$load getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    lassign [$pin getAvgXY] found px py
    lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $net]
  }
}
set nets {}
foreach candidate [lsort -integer -index 0 $candidates] {
  set net [lindex $candidate 1]
  if {$net ni $nets} { lappend nets $net }
}
if {[llength $nets] < 3} { error "only [llength $nets] usable nets near spare_15_mux2" }

# RECONNECTION
# The gate and its tie net are dont_touch, so both are cleared for the change and set again after it.
$spare setDoNotTouch 0
$tie setDoNotTouch 0
foreach term {A0 A1 S} net [lrange $nets 0 2] {
  set pin [$spare findITerm $term]
  $pin disconnect
  $pin connect $net
  puts "spare_15_mux2/$term moved from [$tie getName] to [$net getName]"
}
$spare setDoNotTouch 1
$tie setDoNotTouch 1

write_db $::env(USED_ODB)
