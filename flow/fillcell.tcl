# FILLER CELLS ON THE ECO'S RESULT
# The flow's own filler step (its fillcell.tcl) reads the routed database, so this one does the same on
# the ECO's result (5_eco.odb), after the spare count, and writes 5_3_fillcell.odb for the finishing steps.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_eco.odb 5_1_grt.sdc

set ::spare_stage "timing ECO"
source $::env(PROJECT_DIR)/flow/spare_count.tcl

set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
