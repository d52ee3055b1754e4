# A copy of a final database with fill packed around one leaf clock net, as dbFill shapes: a strip at
# minimum spacing on each side of every wire segment and a plate on the routing layers above and below
read_db $::env(PACKED_FROM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NET
# Without PACKED_NET the net is the one of the slowest register or gate clock pin at the typical corner,
# read with the final parasitics, so that the case follows the layout that it runs on.
if {[info exists ::env(PACKED_NET)] && $::env(PACKED_NET) ne ""} {
  set net_name $::env(PACKED_NET)
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  set ::clock_tree_built 1
  read_sdc $::env(PACKED_SDC)
  read_spef $::env(PACKED_SPEF)
  set net_name ""
  set slowest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $slowest} {
        set slowest $slew
        set net_name [$net getName]
      }
    }
  }
  if {$net_name eq ""} {
    puts "FAIL packed fill: no clock pin with a slew found"
    exit 1
  }
  puts [format "packed fill: slowest clock pin at %.1f ps on %s" [expr {1000.0 * $slowest}] $net_name]
}
set ::env(PACKED_NET) $net_name
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "FAIL packed fill: no net $net_name"
  exit 1
}

set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing $layer }
}

# WIRE SEGMENTS
# Each plate reaches one pitch past its segment on every side. Strips and plates overlap the wires of
# other nets, which extraction takes as more ground capacitance there too.
set iterator [odb::dbWirePathItr]
$iterator begin [$net getWire]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set count 0
while {[$iterator getNextPath $path]} {
  while {[$iterator getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {[$shape isVia]} continue
    set own [$shape getTechLayer]
    set index [lsearch -exact $routing $own]
    set gap [$own getSpacing]
    set width [expr {2 * [$own getWidth]}]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      odb::dbFill_create $block 0 0 $own $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $gap + $width}]
      odb::dbFill_create $block 0 0 $own $x0 [expr {$y0 - $gap - $width}] $x1 [expr {$y0 - $gap}]
    } else {
      odb::dbFill_create $block 0 0 $own [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $width}] $y1
      odb::dbFill_create $block 0 0 $own [expr {$x0 - $gap - $width}] $y0 [expr {$x0 - $gap}] $y1
    }
    incr count 2
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $routing]} continue
      set layer [lindex $routing $neighbour]
      set margin [$layer getPitch]
      odb::dbFill_create $block 0 0 $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
      incr count
    }
  }
}
if {$count == 0} {
  puts "FAIL packed fill: $::env(PACKED_NET) has no wire segments"
  exit 1
}
puts "packed fill: $count strips and plates around $::env(PACKED_NET)"
write_db $::env(PACKED_TO)
