# Run through scripts/check_floorplan.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# FLOW SETTINGS
set settings {}
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel
foreach {name expected} {
  TARGET_UTILIZATION 0.53
  CORE_ASPECT 1.6
  COLUMN_GAP 100
  MAX_ROUTING_LAYER Metal5
  SCAN_CHAINS_CORE 8
  SCAN_CHAINS_RING 3
  SCAN_CHAINS_READ 1
} {
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "flow setting $name is [dict get $settings $name], not $expected"
  }
}
set halo [dict get $settings MACRO_HALO]
set pin_halo [dict get $settings MACRO_PIN_HALO]
if {$halo <= 0 || $pin_halo <= 0} { fail "macro halos $halo and $pin_halo must be positive" }

# START OF PLACEMENT
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN_ODB)
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "start: core %.1f x %.1f um, utilization %.2f%%, aspect %.3f" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {100 * $utilization}] $aspect]
if {![near $utilization 0.53 0.015]} { fail [format "starting utilization %.2f%%, not 53%%" [expr {100 * $utilization}]] }
if {![near $aspect 1.6 0.02]} { fail [format "core aspect %.3f, not 1.6" $aspect] }

foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer ni {"" Metal1 Metal4 Metal5 TopMetal1}} { dict incr grid_layers "$net on $layer" }
    }
  }
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "$net pin on [[$box getTechLayer] getName], not TopMetal1" }
      }
    }
  }
}
if {[info exists grid_layers]} { dict for {what count} $grid_layers { fail "grid: $count shapes of $what" } }

# PLACED DESIGN
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# BANK ARRAY
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  if {![regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> index]} { fail "no bank index in [$inst getName]"; continue }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "SRAM banks [lsort -integer [dict keys $banks]], not 0 to 7"
} else {
  foreach row {0 1 2 3} {
    set west [[dict get $banks [expr {2 * $row}]] getBBox]
    set east [[dict get $banks [expr {2 * $row + 1}]] getBBox]
    set bottom($row) [$west yMin]
    set top($row) [$west yMax]
    if {[$west yMin] != [$east yMin]} { fail "banks [expr {2 * $row}] and [expr {2 * $row + 1}] are not on one row" }
    if {[$east xMax] != [$core xMax]} { fail "bank [expr {2 * $row + 1}] is not flush with the east core edge" }
    set gap [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    if {![near $gap 100 0.01]} { fail [format "column gap on row %d is %.2f um, not 100" $row $gap] }
    set expected [expr {$row % 2 ? "R0" : "MX"}]
    foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set orient [[dict get $banks $index] getOrient]
      if {$orient ne $expected} { fail "bank $index is $orient, not $expected" }
    }
  }
  if {$bottom(0) != [$core yMin]} { fail "row 0 is not on the south core edge" }
  if {$top(3) != [$core yMax]} { fail "row 3 is not on the north core edge" }
  if {!($top(0) < $bottom(1) && $top(1) < $bottom(2) && $top(2) < $bottom(3))} { fail "bank rows are out of order" }
  set west_edge [[[dict get $banks 0] getBBox] xMin]
  set band_bottom $top(1)
  set band_top $bottom(2)
}

# KEEP-OUTS
set reach_x [expr {round($halo * $dbu)}]
set reach_y [expr {round($pin_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict for {index bank} $banks {
    set keep [$bank getBBox]
    if {[$box xMin] < [$keep xMax] + $reach_x && [$keep xMin] - $reach_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $reach_y && [$keep yMin] - $reach_y < [$box yMax]} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies in the keep-out of bank $index" }
    }
  }
}
if {$intruders > 5} { fail "$intruders cells in all lie in SRAM keep-outs" }

# REGION DENSITY
# Cell area over the area of each region of the plan, by cell centre. A region past 65% leaves the tree
# and repair too little room.
if {[info exists band_bottom]} {
  set array_west [expr {$west_edge - round($halo * $dbu)}]
  set regions [dict create \
    "front end" [list [$core xMin] [$core yMin] $array_west [$core yMax]] \
    "channel A" [list $array_west $top(0) [$core xMax] $bottom(1)] \
    "middle band" [list $array_west $top(1) [$core xMax] $bottom(2)] \
    "channel B" [list $array_west $top(2) [$core xMax] $bottom(3)]]
  set used [dict create "front end" 0.0 "channel A" 0.0 "middle band" 0.0 "channel B" 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name region} $regions {
      lassign $region llx lly urx ury
      if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
        dict set used $name [expr {[dict get $used $name] + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }
  dict for {name region} $regions {
    lassign $region llx lly urx ury
    set density [expr {[dict get $used $name] / (double($urx - $llx) * ($ury - $lly))}]
    puts [format "%-12s %7.1f x %6.1f um, cell density %.1f%%" $name \
      [expr {double($urx - $llx) / $dbu}] [expr {double($ury - $lly) / $dbu}] [expr {100 * $density}]]
    if {$density > 0.65} { fail [format "%s is %.1f%% dense" $name [expr {100 * $density}]] }
  }
}

# PINS
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  switch -glob $name {
    s_axis_* { set expected west }
    m_axis_* { set expected east }
    ring_* { set expected north }
    default { set expected south }
  }
  if {$side ne $expected} { fail "port $name on the $side side, not $expected"; continue }
  set wanted [expr {$side in {west east} ? "Metal3" : "Metal2"}]
  if {$layer ne $wanted} { fail "port $name on $layer, not $wanted" }
  if {$side eq "east" && [info exists band_bottom] && ($y < $band_bottom || $y > $band_top)} {
    fail "port $name is outside the middle band"
  }
  if {$side eq "south" && [info exists west_edge] && $x > $west_edge} {
    fail "port $name is not west of bank row 0"
  }
}

# SCAN CHAINS
proc driver {net} {
  foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list port $port] } }
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return [list pin $pin] } }
  return {}
}
proc domain {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32 && [$pin getNet] ne "NULL"} {incr depth} {
    lassign [driver [$pin getNet]] kind source
    if {$kind eq "port"} { return [$source getName] }
    if {$kind ne "pin"} break
    set cell [$source getInst]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} { set pin [$cell findITerm A] }
    if {$pin eq "NULL"} break
  }
  return unknown
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
# Scan inputs and the scan_out port reached from a net through buffers.
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SCD"} {
      lappend found [list register $inst]
    } elseif {[is_buffer $inst] && $name eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { lappend found [list port $port] }
  }
  return $found
}
proc first_stage {inst own} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  lassign [driver $net] kind source
  if {$kind ne "pin"} { return 1 }
  set cell [$source getInst]
  while {[is_buffer $cell]} {
    lassign [driver [[$cell findITerm A] getNet]] kind source
    if {$kind ne "pin"} { return 1 }
    set cell [$source getInst]
  }
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_tie* $master]} { return 1 }
  return [expr {[string match sg13g2_sdf* $master] && [domain $cell] ne $own}]
}

set assigned {}
foreach index {0 1 2 3 4 5 6 7} { dict set assigned $index clk_core }
foreach index {8 9 10} { dict set assigned $index clk_ring }
dict set assigned 11 clk_rd
set on_chain {}
for {set index 0} {$index < 12} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set loads [scan_loads [$port getNet]]
  set length 0
  set last {}
  set domains {}
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $index forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      if {[$next getName] ne "scan_out\[$index\]"} { fail "chain $index ends on [$next getName]" }
      break
    }
    if {[dict exists $on_chain [$next getName]]} { fail "chain $index meets [$next getName] again"; break }
    dict set on_chain [$next getName] $index
    dict incr domains [domain $next]
    incr length
    set last $next
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  set expected [dict get $assigned $index]
  puts [format "chain %2d: %4d registers on %s" $index $length [dict keys $domains]]
  if {[dict keys $domains] ne [list $expected]} { fail "chain $index runs on [dict keys $domains], not $expected alone" }
  if {$length > 572} { fail "chain $index has $length registers, more than 10% over the planned 520" }
  if {$length == 0} { fail "chain $index is empty" }
  if {$last ne "" && [first_stage $last $expected]} { fail "chain $index ends on a synchronizer's first stage, [$last getName]" }
}
# Spare flip-flops are made after stitching and stay off the chains.
set registers 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { fail "[$inst getName] is no scan register" }
  if {[string match sg13g2_sdf* $master]} {
    if {[string match spare_* [$inst getName]]} {
      if {[dict exists $on_chain [$inst getName]]} { fail "spare [$inst getName] is on chain [dict get $on_chain [$inst getName]]" }
      incr spares
      continue
    }
    incr registers
    if {![dict exists $on_chain [$inst getName]]} { fail "[$inst getName] is on no chain" }
  }
}
puts "scan registers: $registers, on chains: [dict size $on_chain], spare flip-flops off the chains: $spares"

# ROUTING LAYERS
set top_layer [[[ord::get_db] getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
