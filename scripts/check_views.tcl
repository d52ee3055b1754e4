set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc stop {message} {
  fail $message
  puts "FAIL check views: stopped"
  exit 1
}

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set model [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/karpathos_corr_$corner.lib"}]
set work $::env(CHECK_WORK)
file mkdir $work

# VIEW FILES
set expected [list karpathos_corr.gds karpathos_corr.lef karpathos_corr.v karpathos_corr_func.sdc karpathos_corr_shift.sdc \
  skew_schedule.csv karpathos_corr_$corner.slack]
foreach name {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  lappend expected karpathos_corr_$name.lib karpathos_corr_$name.spef
}
foreach name $expected {
  set path $views/$name
  if {![file exists $path]} {
    fail "view $path is missing"
  } elseif {[file size $path] == 0} {
    fail "view $path is empty"
  }
}
if {![file exists $model] || [file size $model] == 0} { fail "model $model is missing or empty" }
if {$failures} { stop "views incomplete" }

# BLOCK TIMING FROM THE LAYOUT
set means {}
set references {}
set block_ports {}
set block_worst {}
set channel [open $views/karpathos_corr_$corner.slack]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  switch -- [lindex $line 0] {
    mean { dict set means [lindex $line 1] [lindex $line 2] }
    reference { dict set references [lindex $line 2] [lrange $line 3 4] }
    port {
      lassign $line - port direction check clock slack
      dict set block_ports $port $check $clock $slack
    }
    block {
      lassign $line - check clock slack
      dict set block_worst $check $clock $slack
    }
    corner {
      if {[lindex $line 1] ne $corner} { stop "block timing in karpathos_corr_$corner.slack is of corner [lindex $line 1]" }
    }
    default { stop "line not understood in karpathos_corr_$corner.slack: $line" }
  }
}
close $channel
if {![dict size $block_ports] || ![dict size $references]} { stop "no port timing in karpathos_corr_$corner.slack" }

# MODEL AND ABSTRACT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/karpathos_corr.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $model

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster karpathos_corr]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { stop "karpathos_corr.lef has no macro karpathos_corr" }

# LEF pins by bus, and the Liberty's pins
# write_timing_model lists VDD and VSS as plain inputs, so the LEF's supply pins are matched by name only.
set buses {}
set directions {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
  dict set directions $name $direction
}
set cell [get_lib_cells */karpathos_corr]
if {$cell eq ""} { stop "$model has no cell karpathos_corr" }
set liberty_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} continue
  dict set liberty_pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $directions {
  if {![dict exists $liberty_pins $name]} {
    fail "pin $name of the LEF is missing from the Liberty"
  } elseif {[dict get $liberty_pins $name] ne $direction} {
    fail "pin $name is an $direction in the LEF and an [dict get $liberty_pins $name] in the Liberty"
  }
}
foreach name $supplies {
  if {![dict exists $liberty_pins $name]} { fail "supply pin $name of the LEF is missing from the Liberty" }
}
dict for {name -} $liberty_pins {
  if {![dict exists $directions $name] && $name ni $supplies} { fail "pin $name of the Liberty is missing from the LEF" }
}
if {$failures} { stop "LEF and Liberty disagree" }

# ONE-INSTANCE TOP
set declarations {}
set connections {}
dict for {base indices} $buses {
  set direction [dict get $directions [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]
  if {[llength $indices]} {
    set indices [lsort -integer $indices]
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  } else {
    lappend declarations "  $direction $base;"
  }
  lappend connections "    .$base\($base\)"
}
set netlist $work/karpathos_top.v
set channel [open $netlist w]
puts $channel "module karpathos_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  karpathos_corr u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design karpathos_top

# CONSTRAINTS AT THE TOP
# The block's port budgets count from a reference register of each clock, which the top cannot see. Each
# delay is moved by that register's clock arrival at this corner instead, on the pessimistic side: the
# late arrival for an input's -max and an output's -min, the early one for the others. The derates are left
# out, because the model's clock-to-output arcs carry them already, and the SDC's derates on cell and net
# delays do not reach its setup and hold arcs.
set channel [open $views/karpathos_corr_func.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set adapted {}
set budgeted {}
foreach line [split $text "\n"] {
  if {[regexp {^(set_timing_derate|current_design) } $line]} continue
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
         $line -> command value head clock tail]} {
    if {![dict exists $references $clock]} { stop "no reference arrival of $clock in karpathos_corr_$corner.slack" }
    lassign [dict get $references $clock] early late
    set input [expr {$command eq "set_input_delay"}]
    set max [string match "* -max *" " $head $tail "]
    set arrival [expr {$input == $max ? $late : $early}]
    set value [format %.4f [expr {$input ? $value + $arrival : $value - $arrival}]]
    set line "$command $value $head $tail"
    regexp {\[get_ports \{(\S+)\}\]$} $tail -> port
    dict set budgeted $port 1
  } elseif {[string match "*-reference_pin*" $line]} {
    stop "constraint not understood: $line"
  }
  lappend adapted $line
}
set top_sdc $work/karpathos_top_$corner.sdc
set channel [open $top_sdc w]
puts $channel [join $adapted "\n"]
close $channel

sta::redirect_string_begin
read_sdc $top_sdc
set messages [string trim [sta::redirect_string_end]]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} { fail "top constraints: $line" }
}

# ARCS
# Every port that the block times must be timed at the top against the same clock.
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

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set model_ports {}
set model_worst {}
set largest {}
dict for {port direction} $directions {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {max min} label {setup hold} {
    set found [worst [find_timing_paths $ends $object -path_delay $check -group_path_count 1000 -endpoint_path_count 10]]
    dict set model_ports $port $label $found
    dict for {clock slack} $found {
      if {![dict exists $model_worst $label $clock] || $slack < [dict get $model_worst $label $clock]} {
        dict set model_worst $label $clock $slack
      }
    }
  }
}

set unmodelled {}
set details [open $work/ports_$corner.txt w]
puts $details [format "%-22s %-6s %-9s %9s %9s %9s" port check clock model block difference]
dict for {port checks} $block_ports {
  dict for {label clocks} $checks {
    dict for {clock slack} $clocks {
      # A set_max_delay from a reset pin also ends on pins outside any register inside the block. Liberty
      # has no arc for such an end, so it is listed and not counted.
      if {$clock eq "unclocked"} {
        lappend unmodelled "$port ($slack ns)"
        continue
      }
      if {![dict exists $model_ports $port $label $clock]} {
        fail "missing arc: $port has a $label path on $clock in the block and none through the model"
        continue
      }
      set difference [expr {[dict get $model_ports $port $label $clock] - $slack}]
      puts $details [format "%-22s %-6s %-9s %9.3f %9.3f %+9.3f" $port $label $clock [dict get $model_ports $port $label $clock] $slack $difference]
      set group [expr {[dict exists $budgeted $port] ? "budget" : "bound"}]
      if {![dict exists $largest $group $label $clock] || abs($difference) > abs([lindex [dict get $largest $group $label $clock] 0])} {
        dict set largest $group $label $clock [list $difference $port]
      }
    }
  }
}
close $details
dict for {port checks} $model_ports {
  dict for {label clocks} $checks {
    dict for {clock slack} $clocks {
      if {![dict exists $block_ports $port $label $clock]} {
        fail "extra arc: $port has a $label path on $clock through the model and none in the block"
      }
    }
  }
}

# A reset pin reaches the model with no input delay, only under its set_max_delay, and OpenSTA lists the
# model pin as unconstrained although the bound holds a path. Such a pin counts as constrained.
set report $work/check_setup_$corner.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set channel [open $report]
set heading ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    if {![string match "*unconstrained endpoints*" $heading]} { fail "top: $heading (see $report)" }
  } elseif {[string match "*unconstrained endpoints*" $heading] && [regexp {^\s+(\S+)$} $line -> pin]} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} { set object [get_ports -quiet $pin] }
    set bounded 0
    if {$object ne "" && ![catch {find_timing_paths -to $object -path_delay max -group_path_count 1} paths]} {
      foreach path $paths {
        if {![$path is_unconstrained]} { set bounded 1 }
      }
    }
    if {!$bounded} { fail "top: unconstrained endpoint $pin (see $report)" }
  }
}
close $channel

# RESULTS
# Ports with an input or output delay are compared apart from the reset pins, which only their
# set_max_delay bounds.
puts "views check, corner $corner, model $model"
puts [format "%-6s %-9s %8s %8s %12s  %-32s %s" check clock model block "whole block" "largest difference, budgets" \
  "largest difference, reset pins"]
foreach label {setup hold} {
  foreach clock [lsort [dict keys [dict get $block_worst $label]]] {
    set whole [dict get $block_worst $label $clock]
    set boundary ""
    dict for {port checks} $block_ports {
      if {![dict exists $checks $label $clock]} continue
      set slack [dict get $checks $label $clock]
      if {$boundary eq "" || $slack < $boundary} { set boundary $slack }
    }
    set modelled [expr {[dict exists $model_worst $label $clock] ? [dict get $model_worst $label $clock] : ""}]
    set notes {}
    foreach group {budget bound} {
      set note "none"
      if {[dict exists $largest $group $label $clock]} {
        lassign [dict get $largest $group $label $clock] difference port
        set note [format "%+.3f ns at %s" $difference $port]
      }
      lappend notes $note
    }
    set show {}
    foreach value [list $modelled $boundary $whole] {
      if {$value eq ""} {
        lappend show none
      } else {
        lappend show [format %.3f $value]
      }
    }
    puts [format "%-6s %-9s %8s %8s %12s  %-32s %s" $label $clock {*}$show {*}$notes]
  }
}
puts "model: worst slack through the macro model at the top; block: the same ports in the block's own timing;"
puts "whole block: every path of the block; difference: model minus block, port by port (all in $work/ports_$corner.txt)"
foreach clock [lsort [dict keys $means]] {
  puts [format "mean register clock arrival %-9s %.3f ns" $clock [dict get $means $clock]]
}
if {[llength $unmodelled]} {
  puts "not in the model, set_max_delay to pins outside registers: [join $unmodelled {, }]"
}

if {$failures} {
  puts "FAIL check views ($corner): $failures failed"
  exit 1
}
puts "PASS check views ($corner)"
