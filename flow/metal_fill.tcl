set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RULES
# Metal(n):filler and TopMetal1:filler of the SG13G2 Layout Rules, sections 5.18 and 5.23: width 1.00 to
# 5.00 um and space 0.42 um on Metal1 to Metal5 (MFil.a1, MFil.a2, MFil.b), width 5.00 to 10.00 um and
# space 3.00 um on TopMetal1 (TM1Fil.a, TM1Fil.a1, TM1Fil.b), and at least 0.42 um and 3.00 um from the
# layer's own metal (MFil.c, TM1Fil.c). TopMetal2 is left to the chip.
# Metal1 to Metal3 keep 0.6 um from a wire, which still reaches the 35% minimum (M1.j, Mn.j) between the
# block's wires. Metal4 and Metal5 carry the grid and few signals, so 1.0 um there and 1.2 um between
# fill shapes keep them near 40% rather than the 60% maximum (Mn.k), with less capacitance on the nets below.
# Each shape is long along the layer's routing direction. density_fill fills the core only, so the 10 um
# between core and outline is the band that a chip wire next to the block sees free of fill.
# layer: GDS layer, direction, long and short side, space to fill, space to metal
set fill_layers {
  Metal1    {8   horizontal 5.0 2.0 0.42 0.6}
  Metal2    {10  vertical   5.0 2.0 0.42 0.6}
  Metal3    {30  horizontal 5.0 2.0 0.42 0.6}
  Metal4    {50  vertical   5.0 2.0 1.2  1.0}
  Metal5    {67  horizontal 5.0 2.0 1.2  1.0}
  TopMetal1 {126 horizontal 10.0 5.0 3.0 3.0}
}

set entries {}
dict for {name rule} $fill_layers {
  lassign $rule gds_layer direction long short to_fill to_metal
  set longs [list $long $short]
  set shorts [list $short $short]
  if {$name ne "TopMetal1"} {
    lappend longs 1.0
    lappend shorts 1.0
  }
  if {$direction eq "horizontal"} {
    set widths $longs
    set heights $shorts
  } else {
    set widths $shorts
    set heights $longs
  }
  lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $name $gds_layer $name [join $widths ", "] [join $heights ", "] $to_fill $to_metal]
}
set rules $::env(OBJECTS_DIR)/metal_fill.json
set channel [open $rules w]
puts $channel "{\"layers\": {\n[join $entries ",\n"]\n}}"
close $channel

density_fill -rules $rules

# KEEP-OUTS
# Fill next to a clock wire adds to clock slew and insertion and moves the skew, so no fill shape stays
# within clock_keepout of a clock wire on its own layer. The SRAM pins are reached off the routing grid,
# and fill near them would block the ECO router's access, so the same holds within sram_keepout of an
# SRAM pin on every layer.
set clock_keepout [expr {round(1.0 * $dbu)}]
set sram_keepout [expr {round(2.0 * $dbu)}]
set ::fill_bucket [expr {20 * $dbu}]
array unset ::fill_keepout

proc add_keepout {layer x0 y0 x1 y1 margin} {
  global fill_keepout fill_bucket
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  lassign $box bx0 by0 bx1 by1
  for {set gx [expr {$bx0 / $fill_bucket}]} {$gx <= $bx1 / $fill_bucket} {incr gx} {
    for {set gy [expr {$by0 / $fill_bucket}]} {$gy <= $by1 / $fill_bucket} {incr gy} {
      lappend fill_keepout($layer,$gx,$gy) $box
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      add_keepout [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $clock_keepout
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    foreach layer [dict keys $fill_layers] {
      add_keepout $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $sram_keepout
    }
  }
}

array unset removed
array unset kept
array set removed {}
array set kept {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  set hit 0
  for {set gx [expr {$x0 / $::fill_bucket}]} {!$hit && $gx <= $x1 / $::fill_bucket} {incr gx} {
    for {set gy [expr {$y0 / $::fill_bucket}]} {!$hit && $gy <= $y1 / $::fill_bucket} {incr gy} {
      if {![info exists ::fill_keepout($layer,$gx,$gy)]} continue
      foreach box $::fill_keepout($layer,$gx,$gy) {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    odb::dbFill_destroy $fill
    incr removed($layer)
  } else {
    incr kept($layer)
  }
}
array unset ::fill_keepout

foreach layer [dict keys $fill_layers] {
  puts [format "metal_fill: %-9s %7d fill shapes, %6d taken out at clock wires and SRAM pins" $layer \
    [expr {[info exists kept($layer)] ? $kept($layer) : 0}] [expr {[info exists removed($layer)] ? $removed($layer) : 0}]]
}
