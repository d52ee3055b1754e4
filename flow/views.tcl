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
read_spef $::env(VIEW_SPEF)

# SHIFT CONSTRAINTS
# The committed constraints place the port budgets with a helper of the sign-off installation. The
# hand-off copy is written out resolved, with the reference register of each clock named.
if {$step eq "shift"} {
  write_sdc -no_timestamp $::env(VIEW_WRITE_SDC)
  exit
}

# TIMING MODEL
# The model is written without set_driving_cell, which write_timing_model would fold into every arc.
# The drivers are put back afterwards for the block's own timing.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name karpathos_corr_$corner $::env(VIEW_LIB)

# Reference registers of the port budgets, as the constraints found them
set reference_pins {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  dict set reference_pins $name [lindex [at_mean_arrival $name] end]
}

set channel [open $::env(VIEW_DRIVERS)]
foreach line [split [read $channel] "\n"] {
  if {[string match "set_driving_cell *" $line]} { eval $line }
}
close $channel
if {[info exists ::env(VIEW_WRITE_SDC)] && $::env(VIEW_WRITE_SDC) ne ""} {
  write_sdc -no_timestamp $::env(VIEW_WRITE_SDC)
}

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
dict for {clock pin} $reference_pins {
  set early [format %.4f [get_property $pin arrival_min_rise]]
  set late [format %.4f [get_property $pin arrival_max_rise]]
  puts $reference [list reference [get_full_name $pin] $clock $early $late]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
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
