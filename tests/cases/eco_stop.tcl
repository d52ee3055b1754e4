# A closing round of the ECO on a routed database with the fill, with a clock-pin slew target of 50 ps and
# no round left to repair in. Register and gate clock pins stay over that target, so the round must stop
# the flow.
define_corners slow fast
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ROUTED_ODB)
read_sdc $::env(ROUTED_SDC)
set block [ord::get_db_block]

set ::env(ECO_LAST_ROUND) 2
set ::env(ECO_SLEW_TARGET_PS) 50
set ::env(ECO_ROUND) 2
set ::env(ECO_FILLED) 1
set ::env(ECO_NAME) 5_eco_round_2_fill
set ::env(ECO_ODB) $::env(ROUTED_ODB)
source $::env(PROJECT_DIR)/flow/eco_round.tcl
puts "eco_stop: the round did not stop"
