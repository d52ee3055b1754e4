# A copy of a final database with one logic cell moved one site to the east
read_db $::env(MOVED_FROM)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$inst getName] from $x $y to [$inst getLocation]"
write_db $::env(MOVED_TO)
