# Global route of a placed database with the flow's layer settings and wire estimates, to judge a
# floorplan or placement idea before the clock tree. PROBE_ODB names the database.
define_corners slow fast
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty -corner slow $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(PROBE_ODB)
set ::env(PROJECT_DIR) [file normalize [file dirname [info script]]/..]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
read_sdc $::env(PROJECT_DIR)/flow/flow.sdc
source $::env(PROJECT_DIR)/flow/rc_estimates.tcl
source $::env(PROJECT_DIR)/flow/fastroute.tcl
source $::env(PROJECT_DIR)/flow/pre_grt.tcl

# ROUTE
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# LONG NETS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  if {$length > 1500 * $dbu} { incr long }
}
puts "grt_probe: $long signal nets with over 1.5 mm of route guides"
