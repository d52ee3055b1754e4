set block [ord::get_db_block]
set max_fanout 8

# PARASITICS
# The routed nets are extracted with the kit's rules, the same set for both corners. Sign-off scales the
# capacitance by 1.12 at the slow corner, which the margins of the repair below stand in for. Where this
# extraction read +0.16 ns, sign-off read the phase bank's clock gate enables 0.22 ns short.
set spef $::env(RESULTS_DIR)/5_2_route.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental

# CLOCK FANOUT
# A tree buffer over the kit's fanout limit gets a twin beside it on the same input, which takes the
# loads past the eighth. Both see the same input edge, so the arrivals stay where they were.
set twin_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $max_fanout} continue
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} continue
  set twin [odb::dbInst_create $block [$buffer getMaster] "clock_twin_$twin_index"]
  set twin_net [odb::dbNet_create $block "clock_twin_net_$twin_index"]
  $twin_net setSigType CLOCK
  lassign [$buffer getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $twin_net
  foreach load [lrange $loads $max_fanout end] {
    $load disconnect
    $load connect $twin_net
  }
  puts "eco: [$net getName] had [llength $loads] loads, [expr {[llength $loads] - $max_fanout}] moved to [$twin getName]"
  incr twin_index
}

# CLOCK ARRIVALS
# Late arrivals at the slow corner, against the mean of the clk_core registers. The SRAM pairs and the few
# registers whose arrival landed too early on the routed tree get a buffer in front, placed beside them.
set late_derate 1.05
set skew_target 0.55
set offset_plan -0.8
set offset_margin 0.1
set ::delay_cell [[ord::get_db] findMaster sg13g2_buf_2]

set arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {sg13g2_slgcp_1 RM_IHPSG13_2P_256x32_c2_bm_bist}} continue
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value]} { lappend arrivals [list $pin $value] }
}
set values [lmap item $arrivals { lindex $item 1 }]
set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set latest [tcl::mathfunc::max {*}$values]
puts [format "eco: clk_core registers, mean late arrival %.3f ns, latest %.3f ns" $register_mean $latest]

proc delay_in_front {iterms name} {
  set block [ord::get_db_block]
  set first [lindex $iterms 0]
  set net [$first getNet]
  set buffer [odb::dbInst_create $block $::delay_cell $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  lassign [[$first getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}

set early {}
foreach item $arrivals {
  lassign $item pin value
  if {$latest - $value > $late_derate * $skew_target} { lappend early $pin }
}
if {[llength $early] > 20} {
  puts "eco: [llength $early] registers more than $skew_target ns ahead of the latest, left as they are"
} else {
  set index 0
  foreach pin $early {
    delay_in_front [list [sta::sta_to_db_pin $pin]] "clock_delay_$index"
    puts "eco: clock delay in front of [get_full_name $pin]"
    incr index
  }
}

foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} continue
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set probe "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"
  set offset [expr {([get_property [get_pins $probe] arrival_max_rise] - $register_mean) / $late_derate}]
  puts [format "eco: %s drives the SRAM clock pins at %+.3f ns" [$buffer getName] $offset]
  if {$offset < $offset_plan - $offset_margin} {
    delay_in_front [list [$buffer findITerm A]] "[$buffer getName]_delay"
    puts "eco: delay buffer in front of [$buffer getName]"
  }
}

# CLOCK LEAVES
# A leaf buffer whose registers lie in a channel can be legalized into the middle band across a row of
# SRAMs, and its net then reaches them through the column gap (0.29 pF, 285 ps of clock slew at the
# typical corner). Such a buffer is moved to its registers' centre, and its input wire makes the
# crossing. Only nets that end on register clock pins and cross a row of SRAMs are moved, so the rest of
# the tree keeps its balance.
set dbu [$block getDbUnitsPerMicron]
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} { set xs {}; break }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || ![llength $xs]} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  lassign [$buffer getLocation] bx by
  set reach 0
  foreach x $xs y $ys { set reach [expr {max($reach, abs($x - $bx) + abs($y - $by))}] }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set crossing 0
  foreach {row_lly row_ury} $sram_rows {
    if {min($by, $cy) < $row_lly && max($by, $cy) > $row_ury} { set crossing 1 }
  }
  if {!$crossing} continue
  $buffer setLocation $cx $cy
  puts [format "eco: %s moved to its registers' centre, %.0f um from the farthest" [$buffer getName] [expr {double($reach) / $dbu}]]
}

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement

# CHANGED NETS
# The router cannot read back its own wires to the SRAM pins and the ports, which lie off the track grid
# (DRT-1010, non-orthogonal wire). With those nets alone torn up, it read the remaining wires back with
# 470,000 markers. Every signal net is therefore routed again on its guides, which takes about as long as
# the first detailed route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
global_connect

# The session ends without another extraction, which would drop the router's patches (Metal2 to Metal4
# minimum area) from the database that fill and the final report write. Slack after the ECO is read in
# the final report.
