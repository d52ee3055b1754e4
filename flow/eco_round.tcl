# CLOCK SLEW AND FILL: ONE CLOSING ROUND
# Each closing round runs in an OpenROAD session of its own on the database that the round before wrote
# (ECO_NAME, in RESULTS_DIR unless ECO_ODB names the file; ECO_ROUND and ECO_FILLED say which round wrote
# it and whether it carries the fill). Within one session, the rounds after the second found the
# resizer's parasitics in a state that a fresh session does not have: on route-15 the repair stopped on
# routes that it could not follow (RSZ-0074) on eleven to forty nets, and once wires had been taken out,
# on "inconsistent parasitics state" (EST-0104). The same rounds run from the written databases in
# sessions of their own repaired without either.
#
# The round reads the database again in sessions of its own: clock-pin slew at the typical corner, and
# parasitics. Once no register or gate clock pin is over the target, the metal fill goes in
# (flow/metal_fill.tcl), and from then on the parasitics see it as grounded metal, which sign-off's
# extraction does not. A round that finds a slow clock pin, a setup or hold miss, or a slew or capacitance
# violation repairs it and routes its nets again. The fill is taken out ahead of routing and put back after
# it, so the router never has to keep clear of it. The flow stops when a round past the last is still
# needed. The round writes the next database and names it in OBJECTS_DIR/eco_round_next.txt, with the
# word "done" when nothing was left to do.
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/eco_procs.tcl
source $::env(PROJECT_DIR)/flow/pre_grt.tcl

set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] ? $::env(ECO_LAST_ROUND) : 10}]
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET_PS)] ? $::env(ECO_SLEW_TARGET_PS) : 125}]
set round $::env(ECO_ROUND)
set filled $::env(ECO_FILLED)
set routed_name $::env(ECO_NAME)
set routed [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "$::env(RESULTS_DIR)/$routed_name.odb"}]
set next_file $::env(OBJECTS_DIR)/eco_round_next.txt
file delete -force $next_file

# Twins take the next free number after those of the rounds before.
set ::splits 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_split_([0-9]+)$} [$inst getName] -> index] && $index >= $::splits} { set ::splits [expr {$index + 1}] }
}

proc next_round {name round filled} {
  write_db $::env(RESULTS_DIR)/$name.odb
  set channel [open $::env(OBJECTS_DIR)/eco_round_next.txt w]
  puts $channel "$name $round $filled"
  close $channel
}

extract_routed $routed $routed_name $filled
set ::clock_slew_list $::env(RESULTS_DIR)/$routed_name.clock_slew.txt
exec env SLEW_ODB=$routed SLEW_SPEF=$::env(RESULTS_DIR)/$routed_name.spef SLEW_TARGET_PS=$slew_target SLEW_OUT=$::clock_slew_list \
  $::env(OPENROAD_EXE) -no_splash -no_init -exit $::env(PROJECT_DIR)/flow/clock_slew.tcl \
  > $::env(LOG_DIR)/$routed_name.clock_slew.log 2>@1
set slow_pins [slow_clock_pins $::clock_slew_list]
read_corners $routed_name
report_figures "round $round routed[expr {$filled ? ", with fill" : ""}], [llength $slow_pins] register or gate clock pins over $slew_target ps" \
  routed_$round[expr {$filled ? "_fill" : ""}]
set timing_missed [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [sta::max_slew_violation_count] > 0
  || [sta::max_capacitance_violation_count] > 0}]
if {![llength $slow_pins] && !$timing_missed} {
  if {$filled} {
    set channel [open $next_file w]
    puts $channel "done"
    close $channel
    return
  }
  source $::env(PROJECT_DIR)/flow/metal_fill.tcl
  next_round 5_eco_round_${round}_fill $round 1
  return
}
incr round
if {$round > $last_round} {
  error "eco: round $last_round leaves [llength $slow_pins] register or gate clock pins over $slew_target ps\
    ([lrange $slow_pins 0 4]), timing missed: $timing_missed"
}

set refill $filled
if {$filled} {
  foreach fill [[ord::get_db_block] getFills] { odb::dbFill_destroy $fill }
  set filled 0
}
set state [layout_state]
source $::env(PROJECT_DIR)/flow/clock_slow_pins.tcl

# A twin stands at the middle of its loads, over other cells, until it is legalized. The incremental
# global route looks for pin access on every new cell when the repair asks it for routes, and on route-15
# a twin placed on its one load had none (DRT-0073), which ended the session. So the twins are legalized
# first, and every net that they or the legalizing changed loses its wire and is routed afresh before
# the repair, since the global route keeps the old route of any net that still has a wire.
detailed_placement
unroute [changed_nets $state]
global_route
global_route -start_incremental
if {$timing_missed} {
  repair_round
}
detailed_placement
check_placement
route_changed $state $round
global_connect
if {$refill} {
  source $::env(PROJECT_DIR)/flow/metal_fill.tcl
  set filled 1
}
next_round 5_eco_round_$round[expr {$filled ? "_fill" : ""}] $round $filled
