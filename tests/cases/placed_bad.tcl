# A placed design broken twice, for scripts/check_placed.tcl to reject: bank 1 moved onto bank 0, and
# the first standard cell taken off its VDD net.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {bank[^0-9/]*0[^0-9]} [$inst getName]]} { set west $inst }
  if {[regexp {bank[^0-9/]*1[^0-9]} [$inst getName]]} { set east $inst }
}
lassign [$west getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 100000}] $y
$east setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    $supply disconnect
    puts "took [$inst getName] off VDD"
    break
  }
}

write_db $::env(BAD_ODB)
