source $::env(PROJECT_DIR)/flow/geometry.tcl

set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Pins go on every step-th track from the first track at or beyond start, in list order, against the die
# edge at edge. A location is a pin's centre, half its length inside the edge.
proc place_side {side names start step edge} {
  if {$side in {west east}} {
    set layer Metal3
    set pitch 0.42
    set size {0.80 0.20}
  } else {
    set layer Metal2
    set pitch 0.48
    set size {0.20 0.80}
  }
  set position [expr {ceil($start / $pitch) * $pitch}]
  foreach name $names {
    switch $side {
      west { set location [list 0.40 $position] }
      east { set location [list [expr {$edge - 0.40}] $position] }
      south { set location [list $position 0.40] }
      north { set location [list $position [expr {$edge - 0.40}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step * $pitch}]
  }
}
set step 12

# WEST: input stream, centred on the core
set west [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tuser 2] [bus s_axis_tdata 32]]
set span [expr {[llength $west] * $step * 0.42}]
place_side west $west [expr {($core_lly + $core_ury - $span) / 2}] $step 0

# EAST: dump stream, centred on the middle band
set east [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tdata 32]]
set span [expr {[llength $east] * $step * 0.42}]
place_side east $east [expr {($band_lly + $band_ury - $span) / 2}] $step $die_urx

# NORTH: register ring, over the front end
set north [concat [bus ring_in_data 8] ring_in_valid ring_out_valid [bus ring_out_data 8]]
set span [expr {[llength $north] * $step * 0.48}]
place_side north $north [expr {($core_llx + $front_urx - $span) / 2}] $step $die_ury

# SOUTH: clocks, resets and scan, ending just west of bank row 0
set south [concat [bus scan_out 12] [bus scan_in 12] scan_en test_mode rst_ring_n rst_rd_n rst_core_n clk_ring clk_rd clk_core]
set span [expr {[llength $south] * $step * 0.48}]
place_side south $south [expr {$front_urx - $span}] $step 0

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    error "port [$port getName] has no place on the die edge"
  }
}
