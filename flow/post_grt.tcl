# SRAM CLOCK TAPS
# Offsets read on global-route parasitics came out 8% larger than after extraction on run route-4, where
# global routing overestimates the short leaf nets, so they are scaled by 0.92 here.
set ::retap_scale 0.92
source $::env(PROJECT_DIR)/flow/sram_retap.tcl

# EARLY LEAVES
# Skew read on global-route parasitics was 0.837 ns where extraction read 0.706 ns on route-4.
set ::balance_scale 0.84
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# SPARE CELLS
set ::spare_stage "global route"
source $::env(PROJECT_DIR)/flow/spare_count.tcl
