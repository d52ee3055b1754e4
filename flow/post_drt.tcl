set ::spare_stage "detailed route"
source $::env(PROJECT_DIR)/flow/spare_count.tcl
