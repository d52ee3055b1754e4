set project [file normalize [file dirname [info script]]/..]
set corner $::env(LIBERTY_CORNER)
set step $::env(LIBERTY_STEP)
set out [open $::env(LIBERTY_FIGURES) w]
proc emit {args} { puts $::out [join $args \t] }
emit corner $corner $step

# LIBRARIES
# The SRAM has no view at -40 C, so the fast corner takes its -55 C view, as sign-off does.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib

# SIGN-OFF SESSION
# The full layout with sign-off's parasitics, timed as sign-off times it: the SDC read with the wires in
# place, clocks propagated, on-chip variation, and the parasitics read again after the SDC.
if {$step eq "signoff"} {
  set sram_corner [string map {m40C m55C} $corner]
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  read_db $::env(LIBERTY_ODB)
  read_spef $::env(LIBERTY_SPEF)
  set ::clock_tree_built 1
  set here [pwd]
  cd $project
  source $::env(LIBERTY_SDC)
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $::env(LIBERTY_SPEF)
  emit worst max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]

  # Register that each clock's port budgets count from, with its early and late clock arrival
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock name
    set pin [get_pins $name]
    emit reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}

# MODEL SESSION
# The Liberty view as the only cell of a one-instance top, under the constraints written for it.
if {$step eq "model"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(LIBERTY_LEF)
  read_liberty $::env(LIBERTY_LIB)
  read_verilog $::env(LIBERTY_TOP)
  link_design karpathos_top
  sta::redirect_string_begin
  read_sdc $::env(LIBERTY_SDC)
  set messages [string trim [sta::redirect_string_end]]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} { emit error "top constraints: $line" }
  }
}

# PORT ARCS
# The worst slack of every path from an input or to an output, by check, data edge and clock. A path
# under a set_max_delay (the reset pins) is listed under the clock name "bound", or "unclocked" where it
# ends at a pin that no clock reaches.
proc arcs {port direction} {
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      set ends [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      set paths [find_timing_paths $ends [get_ports $port] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $paths {
        if {[$path_end is_unconstrained]} continue
        if {[$path_end is_path_delay]} {
          # A bounded path to a pin that no clock reaches, such as an antenna diode on a reset net, has no
          # counterpart in the views, whose constraints all relate to a clock (flow/views.tcl).
          set clock [expr {[$path_end target_clk] eq "NULL" ? "unclocked" : "bound"}]
        } elseif {$direction eq "input"} {
          set clock [get_full_name [$path_end target_clk]]
        } else {
          set clock [get_full_name [get_property $path_end startpoint_clock]]
        }
        emit arc $port $direction $check $edge $clock [format %.6f [get_property $path_end slack]] \
          [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]
      }
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  arcs $name [get_property $port direction]
  incr count
}
emit ports $count
emit end
close $out
puts "check_liberty: $step arcs of $count ports at $corner in $::env(LIBERTY_FIGURES)"
