set step $::env(VIEW_STEP)
if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
}
read_db $::env(VIEW_ODB)

# EXTRACTION AND ABSTRACT
# Parasitics are extracted once, as sign-off extracts them, and scaled to each corner afterwards by C_UNIT.
if {$step eq "abstract"} {
  foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # FILL BAND
  # The block's fill stays inside its core, so a chip wire beside the obstruction meets no fill within the
  # core margin. The band is stated in the LEF for the chip's fill and DRC.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set band [expr {min([$core xMin] - [$die xMin], [$core yMin] - [$die yMin], [$die xMax] - [$core xMax], [$die yMax] - [$core yMax])}]
  set channel [open $::env(VIEW_LEF)]
  set lef [read $channel]
  close $channel
  set note [format "# Fill: none within %.2f um of the outline on Metal1 to Metal5 and TopMetal1, none within 1.10 um on\n# Activ and GatPoly, and no shape on TopMetal2, which the chip fills." [expr {double($band) / $dbu}]]
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel [regsub {\nMACRO karpathos_corr\n} $lef "\nMACRO karpathos_corr\n$note\n"]
  close $channel
  exit
}

# CONSTRAINTS
# The parasitics are read again after the constraints, because a set_load is timed wrongly until then.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)

# SHIFT CONSTRAINTS
# The committed constraints place the port budgets with a helper of the sign-off installation. The
# hand-off copy is written out resolved, with the reference register of each clock named.
if {$step eq "shift"} {
  write_sdc -no_timestamp $::env(VIEW_WRITE_SDC)
  exit
}

set corner $::env(VIEW_CORNER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# RESOLVED CONSTRAINTS
# The budgets are placed with the drivers on the pins, as sign-off places them, so that both name the same
# reference registers. The model is written from these resolved constraints with each driver replaced by
# the slew that it gives at its pin: write_timing_model would fold a driver's delay into every arc, and
# the chip adds its own driver at the pin.
if {$step eq "corner"} {
  set resolved $::env(VIEW_MODEL_SDC).resolved
  write_sdc -no_timestamp $resolved
  if {[info exists ::env(VIEW_WRITE_SDC)] && $::env(VIEW_WRITE_SDC) ne ""} {
    file copy -force $resolved $::env(VIEW_WRITE_SDC)
  }
  set channel [open $resolved]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $resolved
  set channel [open $::env(VIEW_MODEL_SDC) w]
  foreach line $lines {
    if {![string match "set_driving_cell *" $line]} { puts $channel $line }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set slew [get_property $port slew_${side}_$edge]
        puts $channel [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $edge $side $slew $name]
      }
    }
  }
  close $channel

  # BLOCK TIMING
  # Reference for the model check: worst slack per port and per capturing clock, from the whole layout.
  proc worst {paths} {
    set found {}
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_full_name $clock]}]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} continue
      if {![dict exists $found $clock] || $slack < [dict get $found $clock]} { dict set found $clock $slack }
    }
    return $found
  }

  set reference [open $::env(VIEW_REFERENCE) w]
  puts $reference [list corner $corner]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $reference [list mean $name [format %.4f [mean_clock_arrival $name]]]
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock name
    set pin [get_pins $name]
    set early [format %.4f [get_property $pin arrival_min_rise]]
    set late [format %.4f [get_property $pin arrival_max_rise]]
    puts $reference [list reference $name $clock $early $late]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} label {setup hold} {
      dict for {clock slack} [worst [find_timing_paths $ends $port -path_delay $check -group_path_count 1000 -endpoint_path_count 10]] {
        puts $reference [list port $name $direction $label $clock [format %.4f $slack]]
      }
    }
  }
  foreach check {max min} label {setup hold} {
    dict for {clock slack} [worst [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]] {
      puts $reference [list block $label $clock [format %.4f $slack]]
    }
  }
  close $reference
  exit
}

# TIMING MODEL
# write_timing_model times the block without the derates. Its clock-to-output arcs are therefore
# nominal, and the chip's own derates apply to them as to any cell. Its setup and hold constraints at
# the inputs are checks, which no cell or net derate reaches at the chip, so they are rewritten below
# from this derated session.
write_timing_model -library_name karpathos_corr_$corner $::env(VIEW_LIB)

# INPUT CONSTRAINTS
# For each input, data edge, check and capturing clock, the worst path gives the constraint at the
# block's pins: its delay from the pin plus the register's setup time less the capture clock latency, or
# for hold the latency plus the hold time less the delay. A reset pin has no clock latency in its
# constraint, because its set_max_delay -ignore_clock_latency bound has none.
set constraints {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach edge {rise fall} {
    foreach side {max min} type {setup hold} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set clock [$path_end target_clk]
        if {$clock eq "NULL"} continue
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set delay [expr {[$path_end data_arrival_time] * 1e9 - $start}]
        set margin [expr {[$path_end margin] * 1e9}]
        set latency [expr {[$path_end is_path_delay] ? 0.0 : [$path_end target_clk_delay] * 1e9}]
        set value [expr {$side eq "max" ? $delay + $margin - $latency : $latency + $margin - $delay}]
        set clock_edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list $name ${type}_$clock_edge [get_full_name $clock] $edge]
        if {![dict exists $constraints $key] || $value > [dict get $constraints $key]} { dict set constraints $key $value }
      }
    }
  }
}

# Each constraint of the written model is replaced, and every one must have a counterpart.
set channel [open $::env(VIEW_LIB)]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set written {}
set moved {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    set constrained 1
  } elseif {[info exists constrained] && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head old tail]} {
    unset constrained
    set key [list $pin $type $related $edge]
    if {![dict exists $constraints $key]} { error "no timed path for the $type $edge constraint of $pin on $related" }
    set value [dict get $constraints $key]
    set line [format "%s%.5f%s" $head $value $tail]
    dict set written $key 1
    set group [expr {[string match "rst_*" $pin] ? "reset" : "input"}]
    set change [expr {$value - $old}]
    if {![dict exists $moved $group $type] || $change > [lindex [dict get $moved $group $type] 0]} {
      dict set moved $group $type [list $change $pin $edge $related]
    }
  }
  lappend rewritten $line
}
dict for {key value} $constraints {
  if {![dict exists $written $key]} { error "write_timing_model has no [lindex $key 1] [lindex $key 3] constraint of [lindex $key 0] on [lindex $key 2]" }
}
set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel [join $rewritten "\n"]
close $channel
dict for {group types} $moved {
  dict for {type largest} $types {
    lassign $largest change pin edge related
    puts [format "views: %s %s constraints rewritten, largest change %+.4f ns (%s %s on %s)" $group $type $change $pin $edge $related]
  }
}
puts "views: [dict size $written] input constraints of $::env(VIEW_LIB) rewritten"
