set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# LEAF BUFFERS ACROSS AN SRAM ROW
# The tree builder places its buffers on the branch points of the H-tree, and a branch point that falls
# on a macro is legalized beside it. A leaf whose registers lie in a channel can so end up in the middle
# band, with its net through the column gap (0.29 pF, 285 ps of clock slew at the typical corner). Such a
# leaf is moved to the centre of its sinks, so that its input wire makes the crossing instead.
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} { set xs {}; break }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set buffer [$driver getInst]
  lassign [$buffer getLocation] bx by
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set crossing 0
  foreach {row_bottom row_top} $sram_rows {
    if {min($by, $cy) < $row_bottom && max($by, $cy) > $row_top} { set crossing 1 }
  }
  if {!$crossing} continue
  $buffer setLocation $cx $cy
  puts [format "clock_leaves: %s moved %.0f um to its sinks" [$buffer getName] \
    [expr {(abs($cx - $bx) + abs($cy - $by)) / double($dbu)}]]
  incr moved
}
puts "clock_leaves: $moved leaf buffers moved across an SRAM row"

# FANOUT
# The tree builder has no fanout limit of its own, and the root of a compact gated tree can drive more
# than the kit's 8. Such a buffer gets a twin of the same size on the same input, placed at the centre
# of the loads past the eighth, so that both see the same input edge.
set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  set driver [clock_driver $net]
  if {$driver eq "" || [llength $loads] <= $max_fanout} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set input [[$buffer findITerm A] getNet]
  set moved_loads [lrange [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $loads] $max_fanout end]
  set xs {}
  set ys {}
  foreach iterm $moved_loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set twin [odb::dbInst_create $block [$buffer getMaster] "clock_twin_$twins"]
  set twin_net [odb::dbNet_create $block "clock_twin_net_$twins"]
  $twin_net setSigType CLOCK
  $twin setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $twin_net
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "clock_leaves: [$net getName] had [llength $loads] loads, [llength $moved_loads] moved to [$twin getName]"
  incr twins
}
puts "clock_leaves: $twins clock buffers split for fanout"
