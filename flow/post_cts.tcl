# Port budgets count from the mean clock arrival, which exists only now: the constraints are read again
# with the tree in place before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
