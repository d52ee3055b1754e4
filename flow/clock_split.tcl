set block [ord::get_db_block]

# LEAVES ACROSS AN SRAM ROW
# Only leaves are split, nets that end on register and gate clock pins, so the balance of the tree above
# stays as built. A leaf whose registers lie on both sides of an SRAM row reaches the far ones through the column gap
# (0.2 pF, 180 ps of clock slew at the typical corner on bank 5). The far registers get a buffer of
# their own, of the leaf's size and on the leaf's input, placed at their centre.
#
# LONG LEAVES
# A leaf can also reach registers that placement drew far from the rest of their domain, such as a reset
# synchronizer beside the logic that it feeds. On release 1.3 one clk_rd leaf ran 750 um west to three such
# registers and gave them 146 ps of clock slew at the typical corner. Registers over split_reach from the
# leaf buffer get a buffer of their own in the same way.
set split_reach [expr {300.0 * [$block getDbUnitsPerMicron]}]
set split_rows {}
set array_west ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend split_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  if {$array_west eq "" || [[$inst getBBox] xMin] < $array_west} { set array_west [[$inst getBBox] xMin] }
}

proc split_side {y rows} {
  set side 0
  foreach {bottom top} $rows {
    if {$y > $top} { incr side }
  }
  return $side
}

set ::splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [net_ends $net] driver loads
  if {$driver eq "" || [llength $loads] < 2} continue
  set leaf [$driver getInst]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
  lassign [$leaf getLocation] lx ly
  set home [split_side $ly $split_rows]
  set far {}
  set long {}
  set farthest ""
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set far {}
      set long {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {[split_side $y $split_rows] != $home} { lappend far [list $iterm $x $y] }
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance > $split_reach && ($farthest eq "" || $distance > [lindex $farthest 0])} {
      set farthest [list $distance $x $y]
    }
  }
  # The long registers that go together are those near the farthest one
  if {$farthest ne "" && [llength $far] == 0} {
    lassign $farthest distance fx fy
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $fx) + abs($y - $fy) <= $split_reach / 2} { lappend long [list $iterm $x $y] }
    }
  }
  if {[llength $far] && [llength $far] < [llength $loads]
      && min($lx, [tcl::mathfunc::min {*}[lmap item $far { lindex $item 1 }]]) >= $array_west} {
    twin_buffer $net $driver $far "across an SRAM row"
  } elseif {[llength $long] && [llength $long] < [llength $loads]} {
    twin_buffer $net $driver $long "over [expr {round($split_reach / [$block getDbUnitsPerMicron])}] um away"
  }
}

source $::env(PROJECT_DIR)/flow/clock_slow_pins.tcl
puts "clock_split: $::splits nets split"
