source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 4

proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "rehearsal: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# START
# The base run's final database, its SDC and its extraction, copied into this variant's results folder
timed "loading the base database" {
  load_design base_6_final.odb base_6_final.sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off scales the nominal extraction by 1.12 at the slow corner and 0.88 at the fast one.
timed "reading the base parasitics" {
  set channel [open $::env(RESULTS_DIR)/base_6_final.spef]
  set nominal [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(OBJECTS_DIR)/base_6_final.$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT .*$} $nominal "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $spef
  }
  unset nominal
}

# SPARE BUFFERS
# REHEARSAL_SPARE names one instance to use in place of every spare_*_buf2. Its input must be driven by
# a tie cell.
if {[info exists ::env(REHEARSAL_SPARE)] && $::env(REHEARSAL_SPARE) ne ""} {
  set spare_names [list $::env(REHEARSAL_SPARE)]
} else {
  set spare_names {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_buf2 [$inst getName]]} { lappend spare_names [$inst getName] }
  }
}
set spares {}
foreach name $spare_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "rehearsal: no instance $name" }
  set tied {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { lappend tied $iterm }
    }
  }
  if {[llength $tied] != 1} { error "rehearsal: $name has [llength $tied] inputs on a tie cell, not one" }
  lassign [[lindex $tied 0] getAvgXY] found x y
  lappend spares [list [lindex $tied 0] $x $y]
}
if {![llength $spares]} { error "rehearsal: no spare buffer in the database" }
puts "rehearsal: [llength $spares] spare buffers with a tied input"

# SIGNAL NET
# Nets of clk_ring logic, driven by a clk_ring register or by a gate in its fanout, whose every
# startpoint and endpoint is a clk_ring register, so that no crossing and no synchronizer stage gains a
# load. One to three loads, none of them a scan, reset, clock or clock-gate pin, a port or a macro.
set domain clk_ring
set min_setup_ns 10.0
set min_hold_ns 0.2
set max_loads 3
set max_ends 40

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc in_domain {pins} {
  if {![llength $pins] || [llength $pins] > $::max_ends} { return 0 }
  foreach pin $pins {
    if {[sta::object_type $pin] ne "Pin" || ![dict exists $::domain_cells [cell_name $pin]]} { return 0 }
  }
  return 1
}

set domain_cells [dict create]
foreach cell [all_registers -clock [get_clocks $domain] -cells] { dict set domain_cells [get_full_name $cell] 1 }
set candidates {}
timed "choosing the signal net" {
  set register_outputs [all_registers -clock [get_clocks $domain] -output_pins]
  set drivers $register_outputs
  foreach pin [get_fanout -from $register_outputs -flat] {
    if {[sta::object_type $pin] eq "Pin" && [get_property $pin direction] eq "output" && ![dict exists $domain_cells [cell_name $pin]]} { lappend drivers $pin }
  }
  puts "rehearsal: [llength $drivers] driver pins in $domain logic"

  foreach pin $drivers {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] || [string match -nocase *scan* [$net getName]]} continue
    set loads {}
    set usable 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock] || [[$load getMTerm] getName] in {SCD SCE RESET_B CLK GATE}} { set usable 0; break }
      lappend loads $load
    }
    if {!$usable || ![llength $loads] || [llength $loads] > $max_loads} continue

    # A net from register to register alone could be a synchronizer stage.
    set from_register [dict exists $domain_cells [cell_name $pin]]
    set gate_loads 0
    foreach load $loads {
      if {![dict exists $domain_cells [cell_name [get_pins [pin_name $load]]]]} { incr gate_loads }
    }
    if {$from_register && !$gate_loads} continue

    set endpoints [get_fanout -from $pin -endpoints_only -flat]
    if {![in_domain $endpoints]} continue
    if {$from_register} {
      set startpoints [list $pin]
    } else {
      set startpoints [get_fanin -to $pin -startpoints_only -flat]
    }
    if {![in_domain $startpoints]} continue

    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach load $loads {
      set sta_load [get_pins [pin_name $load]]
      set setup [expr {min($setup, [get_property $sta_load slack_max])}]
      set hold [expr {min($hold, [get_property $sta_load slack_min])}]
    }
    if {$setup < $min_setup_ns || $hold < $min_hold_ns} continue

    set pins [concat [list $iterm] $loads]
    foreach spare $spares {
      lassign $spare spare_iterm sx sy
      set reach {}
      foreach member $pins {
        lassign [$member getAvgXY] found px py
        lappend reach [expr {abs($px - $sx) + abs($py - $sy)}]
      }
      lappend candidates [list [expr {double([tcl::mathfunc::min {*}$reach]) / $dbu}] $net $spare_iterm $iterm $loads \
        $setup $hold [llength $startpoints] [llength $endpoints]]
    }
  }
}
if {![llength $candidates]} { error "rehearsal: no $domain net with $min_setup_ns ns of setup and $min_hold_ns ns of hold slack" }
set candidates [lsort -real -index 0 $candidates]

puts "rehearsal: [llength $candidates] pairings of a $domain net and a spare buffer; the closest five:"
foreach candidate [lrange $candidates 0 4] {
  lassign $candidate reach net spare_iterm driver loads setup hold start_count end_count
  puts [format "rehearsal:   %7.1f um  %-40s  %d loads  setup %6.3f ns  hold %6.3f ns  to %s" \
    $reach [$net getName] [llength $loads] $setup $hold [pin_name $spare_iterm]]
}
lassign [lindex $candidates 0] reach net spare_iterm driver loads setup hold start_count end_count
set spare [$spare_iterm getInst]
set tie_net [$spare_iterm getNet]
puts "rehearsal: chosen net [$net getName]"
puts "rehearsal:   driver [pin_name $driver] ([[[$driver getInst] getMaster] getName])"
puts "rehearsal:   loads [join [lmap load $loads { pin_name $load }] {, }]"
puts [format "rehearsal:   worst slack on its pins at either corner: setup %.3f ns, hold %.3f ns" $setup $hold]
puts "rehearsal:   fed from $start_count $domain registers, feeding $end_count $domain register pins, and nothing else"
puts [format "rehearsal:   %.1f um from %s, which sits on tie net %s" $reach [pin_name $spare_iterm] [$tie_net getName]]

# PLACEMENT SNAPSHOT
proc placement {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set placed [placement]

# ROUTING LAYERS
source $::env(PROJECT_DIR)/flow/pre_grt.tcl

# RECONNECTION
# The spare and its tie net are dont_touch, which stops any change of connection. It is cleared for the
# edit and set again after, so that later repair leaves the used spare alone too.
timed "global route, start of the increment" {
  global_route -start_incremental
}
set touched [list $spare $tie_net $net]
set held [lmap object $touched { $object isDoNotTouch }]
foreach object $touched { $object setDoNotTouch 0 }
$spare_iterm disconnect
$spare_iterm connect $net
foreach object $touched flag $held { $object setDoNotTouch $flag }
puts "rehearsal: [pin_name $spare_iterm] moved from [$tie_net getName] to [$net getName]"

foreach changed [list $net $tie_net] {
  set wire [$changed getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
timed "global route, end of the increment" {
  global_route -end_incremental
}
lassign [$spare_iterm getAvgXY] found spare_x spare_y
set covered no
foreach guide [$net getGuides] {
  set box [$guide getBox]
  if {[$box xMin] <= $spare_x && $spare_x <= [$box xMax] && [$box yMin] <= $spare_y && $spare_y <= [$box yMax]} { set covered yes }
}
puts "rehearsal: [$net getName] has [llength [$net getGuides]] guides, one over the spare's pin: $covered"
puts "rehearsal: [$tie_net getName] has [llength [$tie_net getGuides]] guides"

# DETAILED ROUTE
timed "detailed route" {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_connect_spare_drc.rpt -verbose 1
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/6_0_connect_spare_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/6_0_connect_spare_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "rehearsal: detailed route left $markers markers"

# Antennas are reported only, since a diode would be a new cell in the base layers.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_connect_spare_antennas.log]
puts "rehearsal: check_antennas reports $antennas violations"

foreach changed [list $net $tie_net] {
  if {[$changed getITermCount] > 1 && [$changed getWire] eq "NULL"} { error "rehearsal: [$changed getName] has no wire after routing" }
}

# BASE LAYERS
# Nothing above may move, add or remove a cell.
set moved 0
foreach before $placed after [placement] {
  if {$before ne $after} {
    if {$moved < 10} { puts "rehearsal: cell changed: $before -> $after" }
    incr moved
  }
}
if {$moved} { error "rehearsal: $moved cells changed, so the change is not metal-only" }
puts "rehearsal: all [llength $placed] cells in their places"

# RESULTS
timed "writing the database" {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/base_6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
