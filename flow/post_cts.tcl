# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read
# again with propagated clocks.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# CLOCK LEAVES AND FANOUT
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS
source $::env(PROJECT_DIR)/flow/sram_clock.tcl
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement

# SPARE CELLS
set ::spare_stage "clock tree"
source $::env(PROJECT_DIR)/flow/spare_count.tcl
