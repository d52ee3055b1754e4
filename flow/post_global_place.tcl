source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# SPARE CELLS
# Made after the chains are stitched, so that the spare flip-flops stay off them. The flow sources this hook
# inside a procedure, and the script's own procedures share its variables as globals.
uplevel #0 [list source $::env(PROJECT_DIR)/flow/spares.tcl]
set ::spare_stage "global placement"
source $::env(PROJECT_DIR)/flow/spare_count.tcl
