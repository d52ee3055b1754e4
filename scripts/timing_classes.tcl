# Setup paths of a placed, globally routed or final database, grouped by unit and class. CLASSES_ODB names
# the database, CLASSES_OUT the table (CSV) and CLASSES_SDC the constraints (func by default). CLASSES_SPEF
# gives the extracted parasitics of one corner, CLASSES_CORNER (slow, typ or fast; slow by default). Without
# it the wires are those of the global route stored in the database (CLASSES_GRT=1) or placement estimates,
# at the slow corner.
set project [file normalize [file dirname [info script]]/..]
set ::env(PROJECT_DIR) $project

# LIBRARIES
# The SRAM has no view at -40 C, so the fast corner takes its -55 C view, as sign-off does.
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {[info exists ::env(CLASSES_SPEF)]} {
  set corners [expr {[info exists ::env(CLASSES_CORNER)] ? $::env(CLASSES_CORNER) : "slow"}]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $views $corner] cells macro
  read_liberty -corner $corner ${lib}_$cells.lib
  read_liberty -corner $corner ${sram}_$macro.lib
}
read_db $::env(CLASSES_ODB)

# PARASITICS
# The wires must be in place before the constraints are read. The port budgets count from the register
# nearest the mean clock arrival, which at_mean_arrival picks while the SDC is read; without wires it
# picks another register, and every port path moves by that register's distance from the mean.
proc load_parasitics {} {
  if {[info exists ::env(CLASSES_SPEF)]} {
    read_spef $::env(CLASSES_SPEF)
  } elseif {[info exists ::env(CLASSES_GRT)] && $::env(CLASSES_GRT)} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {![info exists ::env(CLASSES_SPEF)]} {
  source $project/flow/rc_estimates.tcl
}
if {![info exists ::env(CLASSES_SPEF)] && [info exists ::env(CLASSES_GRT)] && $::env(CLASSES_GRT)} {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source $project/flow/fastroute.tcl
  global_route -start_incremental
  global_route -end_incremental
}
load_parasitics

# CONSTRAINTS
# Timed as sign-off times them: propagated clocks, on-chip variation, recovery and removal checks.
# The parasitics are loaded again afterwards, because a set_load is timed wrongly until then.
set ::clock_tree_built 1
if {[info exists ::env(CLASSES_SDC)]} {
  read_sdc $::env(CLASSES_SDC)
} else {
  read_sdc $project/constraints/func.sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
load_parasitics

report_worst_slack -max -digits 3
report_tns -digits 3

# Reference register of each clock's port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "timing_classes: $clock budgets count from $pin"
}

# UNITS AND KINDS
proc unit_of {name} {
  set parts [split [string map {/ .} $name] .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    regsub {\[[0-9]+\]$} [lindex $parts 1] {} first
    return "u_core.$first"
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return port
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $cell {
    RM_IHPSG13* { return sram }
    sg13g2_slgcp* - sg13g2_lgcp* { return gate }
    default { return reg }
  }
}

# Cell stages of a path and the share of its data delay spent in wires
proc path_shape {path_end} {
  set depth 0
  set wire 0.0
  set previous ""
  set first ""
  set last 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} { set first $arrival }
    if {$previous ne ""} {
      if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
        set wire [expr {$wire + $arrival - $previous}]
      } elseif {[get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    set previous $arrival
    set last $arrival
  }
  set span [expr {$last - $first}]
  return [list $depth [expr {$span > 0 ? 100.0 * $wire / $span : 0.0}]]
}

# PATHS
set threshold 0.2
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
set table [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property [get_property $path_end startpoint_clock] full_name]
  set end_clock [get_property [get_property $path_end endpoint_clock] full_name]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set key "[unit_of $end_name],[kind_of $start]-[kind_of $end],$start_clock>$end_clock"
  if {![dict exists $table $key]} {
    lassign [path_shape $path_end] depth share
    dict set table $key [list 0 0 $slack $depth $share $start_name $end_name [unit_of $start_name]]
  }
  lassign [dict get $table $key] under_zero under_threshold worst depth share start_name end_name start_unit
  if {$slack < 0} { incr under_zero }
  incr under_threshold
  dict set table $key [list $under_zero $under_threshold $worst $depth $share $start_name $end_name $start_unit]
}

set out [open $::env(CLASSES_OUT) w]
puts $out "end_unit,class,clocks,under_0,under_0.2,worst_ns,depth,wire_pct,start_unit,worst_start,worst_end"
dict for {key row} $table {
  lassign $row under_zero under_threshold worst depth share start_name end_name start_unit
  puts $out [format "%s,%d,%d,%.3f,%d,%.0f,%s,%s,%s" $key $under_zero $under_threshold $worst $depth $share $start_unit $start_name $end_name]
}
puts "timing_classes: [llength $ends] endpoints under $threshold ns in [dict size $table] classes"

# NAMED PATHS
# The paths that the schedule and the plan budget, with all endpoints of each counted
puts $out ""
puts $out "path,under_0,under_0.2,worst_ns,depth,wire_pct,worst_start,worst_end"
proc macro_pins {names} {
  set pins {}
  for {set i 0} {$i < 8} {incr i} {
    foreach name $names {
      set pins [concat $pins [get_pins "u_core.g_bank\\\[$i\\\].u_bank.u_sram.u_macro/$name"]]
    }
  }
  return $pins
}
proc class_row {out name paths_cmd} {
  set paths [uplevel #0 "$paths_cmd -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack"]
  set n0 0
  set n2 0
  foreach p $paths {
    set slack [get_property $p slack]
    if {$slack < 0} {incr n0}
    if {$slack < 0.2} {incr n2}
  }
  if {![llength $paths]} {
    puts $out "$name,0,0,none,,,,"
    return
  }
  set worst [lindex $paths 0]
  lassign [path_shape $worst] depth share
  puts $out [format "%s,%d,%d,%.3f,%d,%.0f,%s,%s" $name $n0 $n2 [get_property $worst slack] $depth $share \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
set read_regs [get_pins -hierarchical -filter "direction==input" {u_core.g_bank*.u_bank.read_data*/D}]
class_row $out sram_read {find_timing_paths -path_delay max -to $read_regs}
class_row $out add_write {find_timing_paths -path_delay max -to [macro_pins {A_DIN*}]}
class_row $out sram_address {find_timing_paths -path_delay max -to [macro_pins {A_ADDR* B_ADDR*}]}
class_row $out sram_enables {find_timing_paths -path_delay max -to [macro_pins {A_WEN A_MEN B_MEN B_REN}]}
class_row $out phase_accumulator {find_timing_paths -path_delay max -to [get_pins -hierarchical {u_core.u_phase_bank.phase*/D}]}
class_row $out lane_product {find_timing_paths -path_delay max -to [get_pins -hierarchical {u_core.g_lane*.u_lane.product*/D}]}
class_row $out dropped_words {find_timing_paths -path_delay max -to [get_pins -hierarchical {u_core.u_dump_ctrl.dropped_words*/D}]}
class_row $out tvalid_to_gates {find_timing_paths -path_delay max -from [get_ports s_axis_tvalid] -to [get_pins -hierarchical */GATE]}
class_row $out ports_to_gates {find_timing_paths -path_delay max -from [all_inputs] -to [get_pins -hierarchical */GATE]}
class_row $out all_gate_enables {find_timing_paths -path_delay max -to [get_pins -hierarchical */GATE]}
class_row $out core_inputs {find_timing_paths -path_delay max -from [get_ports {s_axis_*}]}
class_row $out core_outputs {find_timing_paths -path_delay max -to [get_ports {s_axis_tready}]}
class_row $out east_ports {find_timing_paths -path_delay max -to [get_ports {m_axis_t*}]}
class_row $out core_to_rd {find_timing_paths -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_rd]}
class_row $out rd_to_core {find_timing_paths -path_delay max -from [get_clocks clk_rd] -to [get_clocks clk_core]}
class_row $out ring_to_core {find_timing_paths -path_delay max -from [get_clocks clk_ring] -to [get_clocks clk_core]}
class_row $out core_to_ring {find_timing_paths -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_ring]}
class_row $out reset_pins {find_timing_paths -path_delay max -from [get_ports rst_*]}
class_row $out clk_rd {find_timing_paths -path_delay max -from [get_clocks clk_rd] -to [get_clocks clk_rd]}
class_row $out clk_ring {find_timing_paths -path_delay max -from [get_clocks clk_ring] -to [get_clocks clk_ring]}

# Every clock gate that an input port reaches, since the ports' budgets leave the least for a gate enable
foreach gate [get_pins -hierarchical */GATE] {
  class_row $out "port_to_gate [get_full_name $gate]" "find_timing_paths -path_delay max -from \[all_inputs\] -to {[get_full_name $gate]}"
}
close $out
