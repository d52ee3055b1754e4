# Usage: PLACED_ODB=... CHECK_SDC=... REPORT_FILE=... openroad -exit scripts/report_timing.tcl
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(PLACED_ODB)
read_sdc $::env(CHECK_SDC)
source [file dirname [info script]]/../flow/rc_estimates.tcl
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} >> $report
foreach clock {clk_core clk_rd clk_ring} {
  report_checks -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] -format end >> $report
}
puts [exec head -3 $report]
