# One closing round of the ECO (flow/eco_round.tcl) in a session of its own, started by flow/eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_NAME).odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/eco_round.tcl
