# A placed design broken three ways, for scripts/check_floorplan to reject: bank 0 unmirrored, the input
# stream's tvalid pin on the north edge, and a clk_core register in the middle of ring chain 8.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank[^0-9/]*0[^0-9]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set north [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name s_axis_tvalid -layer Metal2 -location [list 100.32 [expr {$north - 0.4}]] -pin_size {0.20 0.80} -force_to_die_boundary

# Second register on chain 8, reached from scan_in[8] through buffers
set net [[$block findBTerm "scan_in\[8\]"] getNet]
set registers 0
while {$registers < 2} {
  set scan ""
  set buffer ""
  foreach pin [$net getITerms] {
    set name [[$pin getMTerm] getName]
    if {$name eq "SCD"} { set scan $pin }
    if {$name eq "A" && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} { set buffer $pin }
  }
  if {$scan ne ""} {
    set load [$scan getInst]
    incr registers
    set net [[$load findITerm Q] getNet]
  } else {
    set net [[[$buffer getInst] findITerm X] getNet]
  }
}
set clock [$load findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk_core] getNet]
puts "moved [$load getName] to clk_core"

write_db $::env(BAD_ODB)
