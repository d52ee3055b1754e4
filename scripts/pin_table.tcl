read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { format %.2f [expr {$value / $::micron}] }

# SIGNAL PINS
# Pins are grouped by edge, layer and bus, with their span along the edge.
set groups {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set base $name
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west; set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east; set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south; set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north; set along $x
      } else {
        puts "FAIL pin table: $name on $layer is not on the die edge"
        exit 1
      }
      dict lappend groups [list $edge $layer $base [string tolower [$term getIoType]]] [list $index $along]
    }
  }
}
if {![dict size $groups]} {
  puts "FAIL pin table: no signal pins in $::env(PIN_ODB)"
  exit 1
}

set rows {}
dict for {key pins} $groups {
  lassign $key edge layer base direction
  set indices [lsearch -all -inline -not [lmap pin $pins { lindex $pin 0 }] ""]
  set name $base
  if {[llength $indices]} {
    set indices [lsort -integer $indices]
    set name "$base\[[lindex $indices end]:[lindex $indices 0]\]"
  }
  set positions [lsort -integer [lmap pin $pins { lindex $pin 1 }]]
  set first [um [lindex $positions 0]]
  set last [um [lindex $positions end]]
  set span $first
  if {$first != $last} { set span "$first to $last" }
  lappend rows [list [lsearch {west east north south} $edge] [lindex $positions 0] $edge $layer $name $direction [llength $pins] $span]
}

set widths {5 10 22 9 5 20}
proc rule {} { puts [join [lmap width $::widths { string repeat = $width }] "  "] }
proc row {args} { puts [string trimright [join [lmap width $::widths value $args { format "%-${width}s" $value }] "  "]] }
puts "Pins of [$block getName] in [file normalize $::env(PIN_ODB)], die [um [$die dx]] x [um [$die dy]] um"
puts ""
rule
row edge layer port direction pins "position (um)"
rule
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  row {*}[lrange $item 2 end]
}
rule

# SUPPLY PINS
set widths {6 10 7 10 10 22 20}
puts ""
rule
row supply layer straps "width (um)" "pitch (um)" "x (um)" "y (um)"
rule
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  dict for {layer boxes} $straps {
    set lefts [lsort -integer -unique [lmap box $boxes { lindex $box 0 }]]
    set widths_found [lsort -unique [lmap box $boxes { um [expr {[lindex $box 1] - [lindex $box 0]}] }]]
    set bottoms [lsort -integer [lmap box $boxes { lindex $box 2 }]]
    set tops [lsort -integer [lmap box $boxes { lindex $box 3 }]]
    # Pitch is the most common spacing, because a few straps sit off the regular grid
    set spacings {}
    foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] { dict incr spacings [expr {$right - $left}] }
    set pitch "none"
    if {[dict size $spacings]} {
      set pitch [um [lindex [lsort -integer -decreasing -stride 2 -index 1 $spacings] 0]]
    }
    row [$term getName] $layer [llength $lefts] [join $widths_found ", "] $pitch \
      "[um [lindex $lefts 0]] to [um [lindex $lefts end]]" "[um [lindex $bottoms 0]] to [um [lindex $tops end]]"
  }
}
rule
