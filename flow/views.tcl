set step $::env(VIEW_STEP)
if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
}

# PIN DRIVERS AT THE MODEL
# A chip drives the model's pins into their Liberty capacitance as a lumped load, while sign-off drives
# the extracted net. Here the drivers that the hand-off SDC names drive the model in a one-instance top,
# and each arc takes the difference between that arrival at the pin and the driver shift measured in the
# model step. Without it the top's clocks come out up to 30 ps late.
if {$step eq "pins"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  set prefix $::env(VIEW_DRIVERS)
  read_verilog $prefix.v
  link_design karpathos_top
  read_sdc $prefix.sdc
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_ports $port }
  }
  set_input_delay 0.0 -clock [lindex [all_clocks] 0] $data_ports
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Late (lumped less shift) per pin, edge and side. The spread of the shift over a clock's registers or
  # a pin's buffers is taken on the side that makes each check pessimistic.
  set late {}
  set bounds {}
  set launched {}
  set channel [open $prefix.shift]
  foreach line [split [read $channel] "\n"] {
    if {![llength $line]} continue
    if {[lindex $line 0] eq "bound"} {
      dict set bounds [lrange $line 1 end] 1
      continue
    }
    if {[lindex $line 0] eq "output"} {
      lassign $line - port clock side shift
      dict set launched $port $clock $side $shift
      continue
    }
    lassign $line port edge side least mean largest
    set lumped [get_property [get_pins u_block/$port] arrival_${side}_$edge]
    if {![string is double -strict $lumped] || abs($lumped) > 1e3} { error "no arrival at the model's pin $port" }
    set clock [expr {$port in $clock_ports}]
    dict set late $port $edge $side lumped $lumped
    dict set late $port $edge $side mean [expr {$lumped - $mean}]
    dict set late $port $edge $side setup [expr {$lumped - ($clock ? $least : $largest)}]
    dict set late $port $edge $side hold [expr {$lumped - ($clock ? $largest : $least)}]
  }
  close $channel
  set nominal {}
  foreach port $clock_ports {
    if {![dict exists $late $port rise max] || ![dict exists $late $port rise min]} { error "no driver shift of $port" }
    dict set nominal $port [expr {([dict get $late $port rise max mean] + [dict get $late $port rise min mean]) / 2}]
    puts [format "views: %s at the model %+.4f ns (late) %+.4f ns (early) later than in the block" $port \
      [dict get $late $port rise max mean] [dict get $late $port rise min mean]]
  }

  # Fold into the arcs. The check tables are scalar constraints of the derated session and take the
  # early or late figure of their check. The delay tables are nominal, as the chip derates them, and take
  # the mean of the two.
  set channel [open $::env(VIEW_LIB)]
  set lines [split [read $channel] "\n"]
  close $channel
  set rewritten {}
  set table ""
  set folded 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set table constraint
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table delay
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table transition
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail] && $table ne "transition"} {
      switch -- $type {
        setup_rising {
          if {![dict exists $late $pin $edge max]} { error "no driver shift of $pin" }
          set change [expr {-[dict get $late $pin $edge max setup]}]
          if {![dict exists $bounds [list $pin setup_rising $related $edge]]} {
            set change [expr {$change + [dict get $late $related rise min setup]}]
          }
        }
        hold_rising {
          if {![dict exists $late $pin $edge min]} { error "no driver shift of $pin" }
          set change [expr {[dict get $late $pin $edge min hold] - [dict get $late $related rise max hold]}]
        }
        rising_edge {
          set change [expr {-[dict get $nominal $related]}]
          if {[dict exists $launched $pin $related max] && [dict exists $launched $pin $related min]} {
            set change [expr {-(([dict get $late $related rise max lumped] - [dict get $launched $pin $related max])
              + ([dict get $late $related rise min lumped] - [dict get $launched $pin $related min])) / 2}]
          }
        }
        min_clock_tree_path - max_clock_tree_path { set change [expr {-[dict get $nominal $pin]}] }
        default { error "no driver fold for a $type arc of $pin" }
      }
      set moved {}
      foreach value [split $values ,] { lappend moved [format %.5f [expr {$value + $change}]] }
      set line "$head[join $moved ,]$tail"
      incr folded
      if {abs($change) > abs($largest)} { set largest $change }
    }
    lappend rewritten $line
  }
  set channel [open $::env(VIEW_LIB) w]
  puts -nonewline $channel [join $rewritten "\n"]
  close $channel
  puts [format "views: driver difference folded into %d tables of %s, largest %+.4f ns" $folded $::env(VIEW_LIB) $largest]
  exit
}

read_db $::env(VIEW_ODB)

# PIN ARRIVALS
# Arrivals that show how much later the named drivers make each pin's signal inside the block. A clock
# pin is read at every register clock pin of its clock. A data pin is read at the output of each buffer
# on its net and counted from the reference register of its clock, so that the budget drops out when two
# sessions are compared.
proc pin_arrivals {path references clock_ports} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set channel [open $path w]
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach side {max min} {
      foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_${side}_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
          puts $channel [list $port rise $side [get_full_name $pin] $arrival]
        }
      }
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set path_end [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} continue
    set clock [get_property $path_end startpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "" : [get_full_name $clock]}]
    set outputs {}
    foreach load [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      set instance [get_cells -of_objects $load]
      set pins [get_pins -of_objects $instance -filter "direction==output"]
      if {![llength $pins]} continue
      if {![get_property [get_property $instance liberty_cell] is_buffer]} {
        error "input $name drives [get_full_name $instance], which is no buffer"
      }
      lappend outputs {*}$pins
    }
    foreach side {max min} {
      set reference 0.0
      if {$clock ne ""} {
        if {![dict exists $references $clock]} { error "no reference register of $clock" }
        set reference [get_property [get_pins [dict get $references $clock]] arrival_${side}_rise]
      }
      foreach edge {rise fall} {
        foreach pin $outputs {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
            puts $channel [list $name $edge $side [get_full_name $pin] [expr {$arrival - $reference}]]
          }
        }
      }
    }
  }
  close $channel
}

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

set corner $::env(VIEW_CORNER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# RESOLVED CONSTRAINTS
# The budgets are placed with the drivers on the pins, as sign-off places them, so that both name the same
# reference registers. The model is written from these resolved constraints with each driver replaced by
# the slew that it gives at its pin: write_timing_model would fold a driver's delay into every arc, and
# the chip adds its own driver at the pin. A copy as written, with the reference register of each clock
# named, is the mode's hand-off SDC.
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

  # DRIVEN PIN ARRIVALS
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock name
    dict set references $clock $name
  }
  pin_arrivals $::env(VIEW_DRIVERS).driven $references $clock_ports
  set channel [open $::env(VIEW_DRIVERS).sdc w]
  foreach line $lines {
    if {[regexp {^(create_clock|set_propagated_clock|set_driving_cell|set_timing_derate) } $line]} { puts $channel $line }
  }
  close $channel
  exit
}

# TIMING MODEL
# write_timing_model times the block without the derates. Its clock-to-output arcs are therefore
# nominal, and the chip's own derates apply to them as to any cell. Its setup and hold constraints at
# the inputs are checks, which no cell or net derate reaches at the chip, so they are rewritten below
# from this derated session.
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

# INPUT CONSTRAINTS
# For each input, data edge, check and capturing clock, the worst path gives the constraint at the
# block's pins: its delay from the pin plus the register's setup time less the capture clock latency, or
# for hold the latency plus the hold time less the delay. A reset pin has no clock latency in its
# constraint, because its set_max_delay -ignore_clock_latency bound has none.
set constraints {}
set bounded {}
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
        if {![dict exists $constraints $key] || $value > [dict get $constraints $key]} {
          dict set constraints $key $value
          dict set bounded $key [$path_end is_path_delay]
        }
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

# DRIVER SHIFT
# How much later each pin's signal reaches the block with its named driver than with the driver's slew
# alone, as the model was timed: the arrival of the corner session less that of this one, pin by pin.
set references {}
set channel [open $::env(VIEW_REFERENCE)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "reference"} { dict set references [lindex $line 2] [lindex $line 1] }
}
close $channel
set prefix $::env(VIEW_DRIVERS)
pin_arrivals $prefix.ideal $references $clock_ports
set driven {}
set channel [open $prefix.driven]
foreach line [split [read $channel] "\n"] {
  if {[llength $line]} { dict set driven [lrange $line 0 3] [lindex $line 4] }
}
close $channel
set shifts {}
set register_shifts {}
set channel [open $prefix.ideal]
foreach line [split [read $channel] "\n"] {
  if {![llength $line]} continue
  set key [lrange $line 0 3]
  if {![dict exists $driven $key]} { error "no arrival at [lindex $key 3] with the drivers" }
  set shift [expr {[dict get $driven $key] - [lindex $line 4]}]
  dict lappend shifts [lrange $line 0 2] $shift
  if {[lindex $line 0] in $clock_ports} {
    set pin [lindex $line 3]
    dict set register_shifts [lindex $line 2] [string range $pin 0 [string last / $pin]-1] $shift
  }
}
close $channel
set channel [open $prefix.shift w]
dict for {key values} $shifts {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $channel [list {*}$key [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
dict for {key flag} $bounded {
  if {$flag} { puts $channel [list bound {*}$key] }
}

# An output's clock-to-output arcs take the shift of the registers that launch it. A clock's registers
# spread over about 9 ps of shift at the fast corner, and with the clock's mean the s_axis_tready arcs of
# route-15 came out 6.5 ps late against sign-off.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set launch {}
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
    set clock [get_property $path_end startpoint_clock]
    if {$clock in {"" NULL}} continue
    set start [get_full_name [get_property $path_end startpoint]]
    dict set launch [get_full_name $clock] [string range $start 0 [string last / $start]-1] 1
  }
  dict for {clock registers} $launch {
    foreach side {max min} {
      set values {}
      foreach register [dict keys $registers] {
        if {[dict exists $register_shifts $side $register]} { lappend values [dict get $register_shifts $side $register] }
      }
      if {[llength $values]} {
        puts $channel [list output $name $clock $side [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }
  }
}
close $channel

# Top for the pin step, one port per bus
set directions {}
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set base $name
  set index {}
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict set directions $base [get_property $port direction]
  dict lappend buses $base {*}$index
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set indices [lsort -integer $indices]
  set range [expr {[llength $indices] ? " \[[lindex $indices end]:[lindex $indices 0]\]" : ""}]
  lappend declarations "  [dict get $directions $base]$range $base;"
  lappend connections "    .$base\($base\)"
}
set channel [open $prefix.v w]
puts $channel "module karpathos_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  karpathos_corr u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
