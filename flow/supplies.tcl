global_connect

# SPARE CELLS
set ::spare_stage "detailed placement"
source $::env(PROJECT_DIR)/flow/spare_count.tcl
