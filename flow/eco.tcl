# THE TIMING ECO
# It runs on the routed database in a session of its own (make eco), writes its result as 5_eco.odb, and
# the filler cells go in after it (flow/fillcell.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set max_fanout 8

source $::env(PROJECT_DIR)/flow/eco_procs.tcl

extract_routed $::env(RESULTS_DIR)/5_2_route.odb 5_2_route

# CLOCK ARRIVALS
# Late arrivals at the slow corner, against the mean of the clk_core registers. The SRAM pairs and the few
# registers whose arrival landed too early on the routed tree get a buffer in front, placed beside them.
# They are read with sign-off's slow parasitics, as the clock report reads them, before any edit. The
# constraints derate late arrivals by 5%, which the offsets are divided by.
read_corners 5_2_route
set late_derate 1.05
set skew_target 0.5
set offset_plan -0.8
set offset_margin 0.1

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

set early {}
foreach item $arrivals {
  lassign $item pin value
  if {$latest - $value > $late_derate * $skew_target} { lappend early $pin }
}

set early_taps {}
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} continue
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set probe "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"
  set offset [expr {([get_property [get_pins $probe] arrival_max_rise] - $register_mean) / $late_derate}]
  puts [format "eco: %s drives the SRAM clock pins at %+.3f ns" [$buffer getName] $offset]
  if {$offset < $offset_plan - $offset_margin} { lappend early_taps $buffer }
}

# FIGURES BEFORE
report_figures "before" before

# ROUTING LAYERS
# The route stage's layer settings, clock layers among them, so that the ECO's global route gives the
# same layers to new and changed nets.
source $::env(PROJECT_DIR)/flow/pre_grt.tcl

set state [layout_state]

# SETUP BUFFERS OF THE TREE STEP
# The tree step's setup repair buffers on estimated wires, and on route-15 it left eleven sg13g2_buf_1 in
# series on the s_axis_tvalid path, 1.2 ns that no later repair took out. The ECO takes out every buffer
# that repair made (rebuffer*) ahead of the incremental route, and its own repair buffers again where the
# routed timing needs it.
set rebuffers [get_cells -quiet rebuffer*]
puts "eco: [llength $rebuffers] buffers of the tree step's setup repair taken out"
if {[llength $rebuffers]} { remove_buffers {*}$rebuffers }
global_route -start_incremental

# CLOCK FANOUT
# A tree buffer over the kit's fanout limit gets a twin beside it on the same input, which takes the
# loads past the eighth. Both see the same input edge, so the arrivals stay where they were. The names
# differ from the tree step's twins, which may already exist.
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
  set twin [odb::dbInst_create $block [$buffer getMaster] "eco_clock_twin_$twin_index"]
  set twin_net [odb::dbNet_create $block "eco_clock_twin_net_$twin_index"]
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

# CLOCK DELAYS
set ::delay_cell [[ord::get_db] findMaster sg13g2_buf_2]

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

# Early registers are taken leaf by leaf. Where every register of a leaf is early, the delay goes in
# front of the leaf buffer, and otherwise one delay drives the early registers of that leaf together.
set early_leaves [dict create]
foreach pin $early {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend early_leaves [[$iterm getNet] getName] $iterm
}
set index 0
dict for {leaf_net iterms} $early_leaves {
  set net [$block findNet $leaf_net]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm } elseif {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {[llength $iterms] == [llength $loads] && $driver ne ""
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    delay_in_front [list [[$driver getInst] findITerm A]] "clock_delay_$index"
    puts "eco: clock delay in front of leaf [[$driver getInst] getName], [llength $iterms] registers"
  } else {
    delay_in_front $iterms "clock_delay_$index"
    puts "eco: clock delay in front of [llength $iterms] of [llength $loads] registers on $leaf_net"
  }
  incr index
}

foreach buffer $early_taps {
  delay_in_front [list [$buffer findITerm A]] "[$buffer getName]_delay"
  puts "eco: delay buffer in front of [$buffer getName]"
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

# LEAVES ACROSS AN SRAM ROW, LONG LEAVES AND SLOW CLOCK PINS
# Clock-pin slew binds at the typical corner, which this session does not load, so the routed database
# is read there in a session of its own first.
set ::clock_slew_list $::env(RESULTS_DIR)/5_2_route.clock_slew.txt
exec env SLEW_ODB=$::env(RESULTS_DIR)/5_2_route.odb SLEW_SPEF=$::env(RESULTS_DIR)/5_2_route.spef SLEW_TARGET_PS=125 \
  SLEW_OUT=$::clock_slew_list $::env(OPENROAD_EXE) -no_splash -no_init -exit $::env(PROJECT_DIR)/flow/clock_slew.tcl \
  > $::env(LOG_DIR)/5_2_route.clock_slew.log 2>@1
puts [exec tail -1 $::env(LOG_DIR)/5_2_route.clock_slew.log]
source $::env(PROJECT_DIR)/flow/clock_split.tcl

# REPAIR
# The extraction carries sign-off's corner scaling, so the margins cover only what it cannot see. The
# nets that the repair makes are timed without wire until they are routed, and the second round below
# then sees them extracted. 10% on slew and capacitance and 50 ps on setup cover what the second round
# changes again. The hold margin is the flow's HOLD_SLACK_MARGIN.
repair_round
detailed_placement
check_placement
report_figures "round 1 repaired, new nets without wire" repaired_1
route_changed $state 1

# SECOND ROUND
set routed $::env(RESULTS_DIR)/5_eco_round_1.odb
write_db $routed
extract_routed $routed 5_eco_round_1
read_corners 5_eco_round_1
report_figures "round 1 routed" routed_1

set state [layout_state]
global_route -start_incremental
repair_round
detailed_placement
check_placement
report_figures "round 2 repaired, new nets without wire" repaired_2
route_changed $state 2
global_connect

# CLOSING ROUNDS
# Each in a session of its own (flow/eco_round.tcl), on the database that the round before wrote. The last
# one, with the fill and nothing left to repair, becomes 5_eco.odb. A session ends without another
# extraction, which would drop the router's patches (Metal2 to Metal4 minimum area) from the database; the
# figures after the ECO come from the same extraction of the finished database in a session of its own.
set name 5_eco_round_2
set round 2
set filled 0
write_db $::env(RESULTS_DIR)/$name.odb
while {1} {
  exec env ECO_NAME=$name ECO_ROUND=$round ECO_FILLED=$filled $::env(OPENROAD_EXE) -no_splash -no_init -exit \
    -threads $::env(NUM_CORES) $::env(PROJECT_DIR)/flow/eco_round_session.tcl >@stdout 2>@stderr
  set channel [open $::env(OBJECTS_DIR)/eco_round_next.txt]
  set next [string trim [read $channel]]
  close $channel
  if {$next eq "done"} break
  lassign $next name round filled
}
file copy -force $::env(RESULTS_DIR)/$name.odb $::env(RESULTS_DIR)/5_eco.odb
puts "eco: $name is the ECO's result"
