set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ::late_derate 1.05
set tap_radius 600.0
set wire_delay 0.0005
set offset_plan -0.8
set ::retapped_nets {}

# The SRAM taps were chosen on placement estimates, and routing moves the pins' arrival by up to 0.2 ns
# either way. Each tap is moved here to the tree net whose arrival brings its pins nearest the plan.
# retap_scale is the ratio of the offset that extraction will read to the one read now.
proc retap_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} { error "sram_retap: no arrival at $pin_name" }
  return $value
}

# REGISTER MEAN
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [list sg13g2_slgcp_1 sg13g2_lgcp_1 $sram_master]} continue
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} continue
  set total [expr {$total + $value}]
  incr count
}
if {!$count} { error "sram_retap: no clk_core register has an arrival" }
set ::register_mean [expr {$total / $count}]

# TAP CANDIDATES
# Nets of the ungated clk_core tree that drive fewer than eight loads, as in sram_clock.tcl.
set candidates {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match sram_clock_buffer_* [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
  }
  if {$driver eq "" || $loads >= 8} continue
  lassign [[$driver getInst] getLocation] x y
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lappend candidates [list $net [retap_arrival $name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TAPS
# The candidates that the wire model ranks best are routed in turn, and the one whose measured offset
# lands nearest the plan is kept, the present tap included. Routing a trial changes the arrival of the
# net it joins, which the model cannot foresee.
proc retap_offset {probe} {
  estimate_parasitics -global_routing
  return [expr {$::retap_scale * ([retap_arrival $probe] - $::register_mean) / $::late_derate}]
}

proc retap_connect {input net} {
  global_route -start_incremental
  $input disconnect
  $input connect $net
  global_route -end_incremental
}

set trials 8
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} continue
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set probe ""
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set probe "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"; break }
  }
  lassign [$buffer getLocation] bx by
  set bx [expr {double($bx) / $dbu}]
  set by [expr {double($by) / $dbu}]
  set pin_arrival [retap_arrival $probe]
  set offset [expr {$::retap_scale * ($pin_arrival - $::register_mean) / $::late_derate}]
  puts [format "sram_retap: %s at %+.3f ns on %s" [$buffer getName] $offset [$tap getName]]
  if {abs($offset - $offset_plan) < 0.05} continue

  set wanted [expr {$pin_arrival - ($offset - $offset_plan) * $::late_derate / $::retap_scale}]
  set tap_arrival [retap_arrival "[$buffer getName]/A"]
  set tap_distance 0.0
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {$net ne $tap} continue
    set tap_arrival $arrival
    set tap_distance [expr {abs($x - $bx) + abs($y - $by)}]
  }
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$distance > $tap_radius || $net eq $tap} continue
    set predicted [expr {$pin_arrival + $arrival - $tap_arrival + $wire_delay * ($distance - $tap_distance)}]
    lappend ranked [list [expr {abs($predicted - $wanted)}] $net]
  }

  set best $tap
  set best_offset $offset
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
    set net [lindex $item 1]
    retap_connect $input $net
    set trial [retap_offset $probe]
    if {abs($trial - $offset_plan) < abs($best_offset - $offset_plan)} {
      set best $net
      set best_offset $trial
    }
  }
  if {[$input getNet] ne $best} { retap_connect $input $best }
  if {$best ne $tap} { lappend ::retapped_nets $tap $best }
  puts [format "sram_retap: %s on %s, %+.3f ns" [$buffer getName] [$best getName] $best_offset]
}
estimate_parasitics -global_routing
