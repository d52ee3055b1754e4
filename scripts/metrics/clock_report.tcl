set root [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set offset_tolerance 0.150
set offset_limit 1.5
set judged_corner slow

# INPUTS
set odb [setting METRICS_ODB]
set sdc [setting METRICS_SDC $root/constraints/func.sdc]
set corner [setting METRICS_CORNER slow]
set spef [setting METRICS_SPEF]
set schedule [setting METRICS_SCHEDULE $root/constraints/skew_schedule.csv]
set schedule_out [setting METRICS_SCHEDULE_OUT $root/build/metrics/skew_schedule.csv]
set phase_flops [setting METRICS_PHASE_FLOPS {u_core.u_phase_bank.phase*}]
set stream_flops [setting METRICS_STREAM_FLOPS {u_core.u_stream_in.*}]
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

foreach {label path} [list database $odb constraints $sdc schedule $schedule] {
  if {$path eq "" || ![file exists $path]} { stop "clock report: no $label file '$path'" }
}
if {$spef ne "" && ![file exists $spef]} { stop "clock report: parasitics $spef were asked for and do not exist" }

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { stop "clock report: unknown corner $corner" }
lassign [dict get $views $corner] cell_view sram_view

# DESIGN
read_db $odb
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
read_liberty $kit/sg13g2_sram/lib/$sram_view.lib
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc

# A set_load in the constraints is timed wrongly until the parasitics are read again.
if {$spef ne ""} { read_spef $spef }
sta::find_timing_cmd 1
puts "clock report: $odb, [file tail $sdc], corner $corner, parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
if {$corner ne $judged_corner} {
  puts "limits are set at the $judged_corner corner, so the figures below are reported and not judged"
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}

# SCHEDULE
set schedule_lines {}
set scheduled {}
set channel [open $schedule]
foreach line [split [string trimright [read $channel] "\n"] "\n"] {
  lappend schedule_lines $line
  if {$line eq "" || [string match "#*" $line] || [string match "endpoint,*" $line]} continue
  set fields [split $line ","]
  lassign $fields endpoint clock reason planned
  if {[llength $fields] != 5 || ![string is double -strict $planned]} {
    stop "clock report: schedule line not understood: $line"
  }
  dict set scheduled $endpoint [list $clock $planned]
}
close $channel
if {![dict size $scheduled]} { stop "clock report: $schedule lists no endpoint" }

# Each pin's latency is taken midway between its early and late arrival, which takes out the 5% derate. It
# counts from the clock edge at the driving cell that the constraints put on the port, so it includes that
# cell's delay.
proc latency {pin period} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  set value [expr {($early + $late) / 2}]
  if {$value < 0 || $value > $period / 2} { return "" }
  return $value
}

# CLOCKS
set results {}
foreach clock [lsort [lmap item [all_clocks] { get_full_name $item }]] {
  set period [get_property [get_clocks $clock] period]
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock: clock is not propagated, so there is no tree to measure"
    continue
  }
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set net [[$block findBTerm $port] getNet]
  set fanout [llength [$net getITerms]]
  if {$fanout > 8} {
    fail "$clock: no clock tree, the port drives $fanout pins"
    continue
  }
  set registers {}
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $gate_cells} continue
    set value [latency $pin $period]
    if {$value eq ""} {
      fail "$clock: no usable arrival at $name"
      continue
    }
    if {[dict exists $scheduled $name]} {
      dict set results scheduled $name [list $clock $value]
      continue
    }
    lappend sinks [list $name $value]
    if {![dict exists $macros $inst]} { lappend registers [list $name $value] }
  }
  if {![llength $registers]} {
    fail "$clock: no register clock pins"
    continue
  }

  set values [lmap item $registers { lindex $item 1 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sorted [lsort -real -index 1 $sinks]
  lassign [lindex $sorted end] latest_pin insertion
  lassign [lindex $sorted 0] earliest_pin earliest
  set skew [expr {$insertion - $earliest}]
  dict set results $clock [list $mean $registers]

  puts [format "%-9s %5d registers  mean %.3f ns  insertion %.3f ns (%s)" $clock [llength $registers] $mean $insertion $latest_pin]
  puts [format "%-9s %5d sinks outside the schedule  skew %.3f ns (earliest %s)" $clock [llength $sinks] $skew $earliest_pin]
  if {$corner eq $judged_corner && $insertion > $insertion_limit} {
    fail [format "%s: insertion delay %.3f ns over %.1f ns" $clock $insertion $insertion_limit]
  }
  if {$corner eq $judged_corner && $skew > $skew_limit} {
    fail [format "%s: skew outside the schedule %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }
}

# SCHEDULED ENDPOINTS
# An offset counts from the mean arrival at the registers of the endpoint's own clock.
set achieved {}
dict for {endpoint entry} $scheduled {
  lassign $entry clock planned
  if {![dict exists $results scheduled $endpoint]} {
    fail "scheduled endpoint $endpoint not found on a clock"
    continue
  }
  lassign [dict get $results scheduled $endpoint] found value
  if {$found ne $clock || ![dict exists $results $clock]} {
    fail "scheduled endpoint $endpoint is on $found, and no $clock register arrivals were measured"
    continue
  }
  set offset [expr {$value - [lindex [dict get $results $clock] 0]}]
  dict set achieved $endpoint $offset
  puts [format "%-60s planned %+.3f ns  achieved %+.3f ns" $endpoint $planned $offset]
  if {$corner ne $judged_corner} continue
  if {abs($offset - $planned) > $offset_tolerance} {
    fail [format "%s: offset %+.3f ns is %.0f ps from the planned %+.3f ns" $endpoint $offset \
      [expr {1000 * abs($offset - $planned)}] $planned]
  }
  if {abs($offset) > $offset_limit} {
    fail [format "%s: offset %+.3f ns over %.1f ns" $endpoint $offset $offset_limit]
  }
}

# PORT TO REGISTER POINTS
if {![dict exists $results clk_core]} {
  fail "no clk_core register arrivals, so the phase accumulator and stream input points are not measured"
} else {
  set core_registers [lindex [dict get $results clk_core] 1]
  foreach {label pattern} [list "phase accumulator" $phase_flops "stream input" $stream_flops] {
    set worst ""
    foreach item $core_registers {
      lassign $item pin value
      if {![string match $pattern [regsub {/[^/]+$} $pin ""]]} continue
      if {$worst eq "" || $value > [lindex $worst 1]} { set worst $item }
    }
    if {$worst eq ""} {
      fail "no $label register matches $pattern"
      continue
    }
    puts [format "%-9s insertion at the latest %s register %.3f ns (%s)" clk_core $label [lindex $worst 1] [lindex $worst 0]]
    if {$corner eq $judged_corner && [lindex $worst 1] > $insertion_limit} {
      fail [format "%s register insertion %.3f ns over %.1f ns" $label [lindex $worst 1] $insertion_limit]
    }
  }
}

# CLOCK GATE OUTPUTS
# Reported for the gate and buffer budget. The specification sets no limit on it.
set gates 0
set worst_slew 0.0
set worst_gate ""
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni $gate_cells} continue
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
    continue
  }
  incr gates
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_gate [get_full_name $pin]
  }
}
if {$gates == 0} {
  fail "no clock gate found"
} else {
  puts [format "clock gate outputs: %d, largest slew %.3f ns at %s (corner %s)" $gates $worst_slew $worst_gate $corner]
}

# ACHIEVED OFFSETS
# Only the slow corner is recorded, and only when every endpoint was measured.
if {$corner eq $judged_corner && [dict size $achieved] == [dict size $scheduled]} {
  file mkdir [file dirname $schedule_out]
  set channel [open $schedule_out w]
  foreach line $schedule_lines {
    set fields [split $line ","]
    if {[llength $fields] == 5 && [dict exists $achieved [lindex $fields 0]]} {
      set line [join [lreplace $fields 4 4 [format "%.3f" [dict get $achieved [lindex $fields 0]]]] ","]
    }
    puts $channel $line
  }
  close $channel
  puts "achieved offsets written to $schedule_out"
}

if {$failures} {
  puts "FAIL clock report: $failures failed"
  exit 1
}
puts "PASS clock report (corner $corner)"
