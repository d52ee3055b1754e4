# HAND-OFF VIEWS
# One corner per session: with several corners loaded, the fast view gets the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The constraints without set_driving_cell, which write_timing_model would fold into every arc
set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_timing_model $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
