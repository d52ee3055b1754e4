# A copy of a final database with the pin of m_axis_tlast moved one track along its edge
read_db $::env(MOVED_FROM)
set block [ord::get_db_block]
set bterm [$block findBTerm m_axis_tlast]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitchY]
if {$pitch == 0} {
  set pitch [$layer getPitch]
}
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}]
puts "moved m_axis_tlast from $x0 $y0 $x1 $y1 by $pitch up"
write_db $::env(MOVED_TO)
