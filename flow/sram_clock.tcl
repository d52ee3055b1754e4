set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tap_buffer sg13g2_buf_8
set tap_radius 900.0
set max_fanout 8
set tolerance 0.150

# The flow session holds both corners, and a pin's late arrival is the slow corner's, with the 5% late
# derate of the constraints. Planned offsets are scaled by it to compare like with like.
set late_derate 1.05

proc late_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} { error "sram_clock: no arrival at $pin_name" }
  return $value
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# PLANNED OFFSETS
set planned {}
set channel [open $::env(PROJECT_DIR)/constraints/skew_schedule.csv]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "endpoint,*" $line]} continue
  lassign [split $line ","] endpoint clock reason offset
  dict set planned $endpoint $offset
}
close $channel

# SRAM CLOCK PINS
# Pins are found by query, also when the tree step left them unconnected.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
  set xs {}
  set ys {}
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    lassign [pin_center $pin] x y
    lappend xs [expr {$x / 2.0 / $dbu}]
    lappend ys [expr {$y / 2.0 / $dbu}]
  }
  dict set srams [$inst getName] [list $pins [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] \
    [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]]
}
if {[dict size $srams] != 8} { error "sram_clock: [dict size $srams] SRAMs found, expected 8" }

# MACRO PAIRS
# The macros that face each other across a channel have their clock pins about one channel apart, and
# one tap buffer between them drives all four pins.
set pairs {}
set unpaired [dict keys $srams]
while {[llength $unpaired] > 1} {
  set first [lindex $unpaired 0]
  lassign [dict get $srams $first] pins x0 y0
  set best ""
  foreach other [lrange $unpaired 1 end] {
    lassign [dict get $srams $other] pins x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  lappend pairs [list $first $best]
  set unpaired [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $unpaired $first] $best]
}

# REGISTER MEAN
set core_clock [get_clocks clk_core]
set total 0.0
set count 0
foreach pin [all_registers -clock $core_clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [list sg13g2_slgcp_1 sg13g2_lgcp_1 $sram_master]} continue
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} continue
  set total [expr {$total + $value}]
  incr count
}
set register_mean [expr {$total / $count}]
puts [format "sram_clock: clk_core mean late arrival %.3f ns over %d registers" $register_mean $count]

# TAP CANDIDATES
# Every net of the ungated clk_core tree, from the port through the tree buffers and no further.
set port_net [[$block findBTerm clk_core] getNet]
set candidates {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || $loads >= $max_fanout} continue
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [[$driver getInst] getLocation] x y
  lappend candidates [list $net [late_arrival $driver_name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "sram_clock: [llength $candidates] tap candidates on the ungated clk_core tree"

# TAP BUFFERS
# The delay from a tap to the pins is taken as a buffer stage plus 0.5 ps per um of wire from the tap.
# The taps that this model ranks best are tried in turn, and the one whose measured arrival at the pins
# lands nearest the target is kept.
set buffer_master [[ord::get_db] findMaster $tap_buffer]
set stage 0.15
set wire_delay 0.0005
set trials 6
set index 0
foreach pair $pairs {
  set pins {}
  set x 0.0
  set y 0.0
  set plan {}
  foreach sram $pair {
    lassign [dict get $srams $sram] sram_pins sram_x sram_y
    lappend pins {*}$sram_pins
    set x [expr {$x + $sram_x / 2}]
    set y [expr {$y + $sram_y / 2}]
    foreach pin $sram_pins {
      set name [string map {\\ ""} "$sram/[[$pin getMTerm] getName]"]
      if {![dict exists $planned $name]} { error "sram_clock: $name is not in the skew schedule" }
      lappend plan [dict get $planned $name]
    }
  }
  set planned_offset [expr {[tcl::mathop::+ {*}$plan] / [llength $plan]}]
  set target [expr {$register_mean + $late_derate * $planned_offset}]

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach pin $pins { $pin connect $net }
  set probe "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate candidate_net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $tap_radius} continue
    lappend ranked [list [expr {abs($arrival + $stage + $wire_delay * $distance - $target)}] $candidate_net]
  }
  if {![llength $ranked]} { error "sram_clock: no tap within $tap_radius um of pair $pair" }

  set best ""
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
    set tap_net [lindex $item 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set error [expr {abs([late_arrival $probe] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $tap_net
      set best_error $error
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement

  set achieved [expr {([late_arrival $probe] - $register_mean) / $late_derate}]
  puts [format "sram_clock: pair %s on %s, pins %.3f ns late, offset %+.3f ns" \
    [join $pair " "] [$best getName] [late_arrival $probe] $achieved]
  if {abs($achieved - $planned_offset) > $tolerance} {
    puts "sram_clock: pair [join $pair { }] misses its planned offset by more than $tolerance ns"
  }
  incr index
}
