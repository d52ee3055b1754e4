source $::env(PROJECT_DIR)/flow/geometry.tcl

# CLUSTER
# Kind and master, in the order in which the cells stand in the cluster's upper row. The flip-flops take
# the lower row.
set gate_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf2 sg13g2_buf_2
}
set flop_cells {flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1}
set tie_fanout 8

# GRID
set pitch_rows 38
set pitch_sites 560

# Control units that get a cluster of their own at the centre of their flip-flops. The bank control is
# taken per channel and per SRAM column.
set units {
  stream_in u_core.u_stream_in.*
  config_xfer u_config_xfer.*
  corr_ctrl u_core.u_corr_ctrl.*
  dump_ctrl u_core.u_dump_ctrl.*
  fifo u_fifo.*
  stream_out u_stream_out.*
  ring_node u_ring_node.*
}
set search_x 100.0
set search_rows 10
# Reach from every register to a cluster at global placement, against the 225 um of the hand-off
set cover_reach 190.0
set cover_limit [expr {[info exists ::env(SPARES_COVER_LIMIT)] ? $::env(SPARES_COVER_LIMIT) : 40}]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] already exists" }
}

# ROWS
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set base_y [$core yMin]
foreach row $rows {
  lassign [$row getOrigin] x y
  set index [expr {($y - $base_y) / $row_height}]
  lappend segments($index) [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
  set row_orient($index) [$row getOrient]
}
set row_count [expr {round(double([$core dy]) / $row_height)}]

# FOOTPRINT
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}
set upper_width 0
foreach {kind name} $gate_cells { incr upper_width [[master_of $name] getWidth] }
set low_loads 0
foreach {kind name} [concat $gate_cells $flop_cells] {
  foreach term [[master_of $name] getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} && [$term getName] ne "RESET_B"} { incr low_loads }
  }
}
set tie_count [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]
incr upper_width [expr {($tie_count + 1) * [[master_of sg13g2_tielo] getWidth]}]
set lower_width 0
foreach {kind name} $flop_cells { incr lower_width [[master_of $name] getWidth] }
set width [expr {max($upper_width, $lower_width)}]
set width [expr {(($width + $site_width - 1) / $site_width) * $site_width}]

# KEEP-OUTS
# SRAMs with their halos, and the column gap over the whole core height
set keepouts {}
dict for {index inst} $banks {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($pin_halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($pin_halo * $dbu)}]]
}
lappend keepouts [list [expr {round(($column_x(0) + $sram_width) * $dbu)}] [$core yMin] \
  [expr {round($column_x(1) * $dbu)}] [$core yMax]]

proc in_row {index llx urx} {
  global segments
  if {![info exists segments($index)]} { return 0 }
  foreach segment $segments($index) {
    if {[lindex $segment 0] <= $llx && $urx <= [lindex $segment 1]} { return 1 }
  }
  return 0
}

proc fits {index llx} {
  global width keepouts base_y row_height
  set urx [expr {$llx + $width}]
  if {![in_row $index $llx $urx] || ![in_row [expr {$index + 1}] $llx $urx]} { return 0 }
  set lly [expr {$base_y + $index * $row_height}]
  set ury [expr {$lly + 2 * $row_height}]
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$llx < $kx1 && $kx0 < $urx && $lly < $ky1 && $ky0 < $ury} { return 0 }
  }
  return 1
}

# OCCUPANCY
# Cell area by row and by bin of ten sites, from the global placement
set bin [expr {10 * $site_width}]
proc occupy {box} {
  global occupancy bin base_y row_height
  set index [expr {max(0, ([$box yMin] - $base_y) / $row_height)}]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set first [expr {[$box xMin] / $bin}]
  set last [expr {max($first, ([$box xMax] - 1) / $bin)}]
  for {set column $first} {$column <= $last} {incr column} {
    set key $index,$column
    if {![info exists occupancy($key)]} { set occupancy($key) 0.0 }
    set occupancy($key) [expr {$occupancy($key) + $area / ($last - $first + 1)}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { occupy [$inst getBBox] }
}

proc load_of {index llx} {
  global occupancy bin width
  set sum 0.0
  foreach row [list $index [expr {$index + 1}]] {
    for {set column [expr {$llx / $bin}]} {$column <= ($llx + $width - 1) / $bin} {incr column} {
      if {[info exists occupancy($row,$column)]} { set sum [expr {$sum + $occupancy($row,$column)}] }
    }
  }
  return $sum
}

# Least occupied footprint near a point, in database units, with a cost on the distance from it
proc free_spot {x y} {
  global search_x search_rows dbu base_y row_height site_width width core row_count
  set centre [expr {($y - $base_y) / $row_height}]
  set origin [$core xMin]
  set reach [expr {round($search_x * $dbu / $site_width)}]
  set start [expr {($x - $width / 2 - $origin) / $site_width}]
  set best {}
  for {set index [expr {$centre - $search_rows}]} {$index <= $centre + $search_rows} {incr index} {
    if {$index < 0 || $index + 1 >= $row_count} continue
    for {set step -$reach} {$step <= $reach} {incr step 2} {
      set llx [expr {$origin + ($start + $step) * $site_width}]
      if {![fits $index $llx]} continue
      set distance [expr {abs($llx + $width / 2 - $x) + abs($base_y + ($index + 1) * $row_height - $y)}]
      set cost [expr {[load_of $index $llx] + double($distance) * $row_height}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $llx] }
    }
  }
  return [lrange $best 1 2]
}

proc valid_point {x y} {
  global keepouts core base_y row_height width
  if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} { return 0 }
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x > $kx0 - $width / 2 && $x < $kx1 + $width / 2 && $y >= $ky0 && $y < $ky1} { return 0 }
  }
  set index [expr {($y - $base_y) / $row_height}]
  return [in_row $index [expr {$x - $width / 2}] [expr {$x + $width / 2}]]
}

# BASE GRID
# Grid rows are counted from the row at the middle of channel A, so that channel A holds a grid row (and
# channel B at this pitch too), and columns start a quarter pitch in from the west core edge.
set points {}
set pitch_y [expr {$pitch_rows * $row_height}]
set pitch_x [expr {$pitch_sites * $site_width}]
set anchor [expr {round(($row_y(1) - $channel / 2) * $dbu)}]
set anchor [expr {$base_y + (($anchor - $base_y) / $row_height) * $row_height}]
set y [expr {$anchor - (($anchor - $base_y) / $pitch_y) * $pitch_y}]
for {} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 4}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {[valid_point $x $y]} { lappend points [list grid $x $y] }
  }
}
set grid_count [llength $points]

# CONTROL UNITS
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {label members} {
  if {![llength $members]} { error "spares: no flip-flop found for $label" }
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list $label [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

foreach {label pattern} $units {
  lappend points [centre $label [lsearch -all -inline -glob -index 0 $flops $pattern]]
}
set gap_centre [expr {round(($column_x(0) + $sram_width + $gap / 2) * $dbu)}]
foreach {name bottom top} [list a [expr {$row_y(0) + $sram_height}] $row_y(1) b [expr {$row_y(2) + $sram_height}] $row_y(3)] {
  set bottom [expr {round($bottom * $dbu)}]
  set top [expr {round($top * $dbu)}]
  set west {}
  set east {}
  foreach flop [lsearch -all -inline -glob -index 0 $flops {u_core.g_bank*}] {
    lassign $flop inst_name x y
    if {$y <= $bottom || $y >= $top} continue
    if {$x < $gap_centre} { lappend west $flop } else { lappend east $flop }
  }
  lappend points [centre bank_${name}_west $west] [centre bank_${name}_east $east]
}

# CREATION
# Gates and ties are made dont_touch, and so are the tie nets, so that repair neither sizes nor buffers them.
# The flip-flops are not, since the tree builder stops on a dont_touch register. Their tied clock keeps
# them off the tree, and they stay off the scan chains because they are made after stitching.
proc place_cell {inst index x} {
  global base_y row_height row_orient
  $inst setOrient $row_orient($index)
  $inst setLocation $x [expr {$base_y + $index * $row_height}]
  $inst setPlacementStatus PLACED
}

set centres {}
set record [open $::env(RESULTS_DIR)/spares.txt w]
puts $record "# instance master cluster unit"
set untouchable {}
set number 0
set cells 0
set area 0.0
set next 0
set added 0
while {1} {
  # COVERAGE
  # Once the planned points are placed, a cluster goes beside the register farthest from every cluster
  # until none is over cover_reach, which leaves room for the moves of later placement steps.
  if {$next >= [llength $points]} {
    set farthest ""
    foreach flop $flops {
      lassign $flop flop_name fx fy
      set nearest ""
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$farthest eq "" || $nearest > [lindex $farthest 0]} { set farthest [list $nearest $flop_name $fx $fy] }
    }
    lassign $farthest distance flop_name fx fy
    if {$distance <= $cover_reach * $dbu} break
    if {$added >= $cover_limit} {
      error [format "spares: %s is still %.1f um from a cluster after %d added clusters" $flop_name [expr {double($distance) / $dbu}] $added]
    }
    lappend points [list cover $fx $fy]
    incr added
  }
  lassign [lindex $points $next] label x y
  incr next
  set spot [free_spot $x $y]
  if {$spot eq ""} { error [format "spares: no room for a cluster near %.1f %.1f (%s)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $label] }
  lassign $spot index llx
  lappend centres [list [expr {$llx + $width / 2}] [expr {$base_y + ($index + 1) * $row_height}]]
  set prefix spare_$number
  set members {}

  set column $llx
  foreach {kind name} $flop_cells {
    set inst [odb::dbInst_create $block [master_of $name] ${prefix}_$kind]
    place_cell $inst $index $column
    incr column [[$inst getMaster] getWidth]
    lappend members $inst
  }
  set column $llx
  set upper [expr {$index + 1}]
  foreach {kind name} $gate_cells {
    set inst [odb::dbInst_create $block [master_of $name] ${prefix}_$kind]
    place_cell $inst $upper $column
    incr column [[$inst getMaster] getWidth]
    lappend members $inst
  }

  # TIES
  set low_nets {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block [master_of sg13g2_tielo] ${prefix}_tielo_$tie]
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    [$inst findITerm L_LO] connect $net
    place_cell $inst $upper $column
    incr column [[$inst getMaster] getWidth]
    lappend members $inst
    lappend low_nets $net
  }
  set inst [odb::dbInst_create $block [master_of sg13g2_tiehi] ${prefix}_tiehi_0]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$inst findITerm L_HI] connect $high
  place_cell $inst $upper $column
  lappend members $inst

  set loads 0
  foreach member $members {
    if {[string match sg13g2_tie* [[$member getMaster] getName]]} continue
    foreach pin [$member getITerms] {
      set term [$pin getMTerm]
      if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
      if {[$term getName] eq "RESET_B"} {
        $pin connect $high
      } else {
        $pin connect [lindex $low_nets [expr {$loads / $tie_fanout}]]
        incr loads
      }
    }
  }

  foreach member $members {
    if {![string match sg13g2_sdf* [[$member getMaster] getName]]} { lappend untouchable $member }
  }
  lappend untouchable {*}$low_nets $high

  foreach member $members {
    set master [$member getMaster]
    puts $record "[$member getName] [$master getName] $number $label"
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    occupy [$member getBBox]
    incr cells
  }
  incr number
}
close $record

# Supplies are connected first, because global_connect skips dont_touch cells.
global_connect
foreach object $untouchable { $object setDoNotTouch 1 }

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d clusters, %d on the grid, %d at control units and %d for coverage, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $number $grid_count [expr {$number - $grid_count - $added}] $added $cells $area [expr {100 * $area / $cell_area}] $cell_area]
