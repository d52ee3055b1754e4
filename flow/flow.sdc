source $::env(PROJECT_DIR)/constraints/func.sdc

# SHIFT PATHS
# The flow leaves scan_en free, so that hold repair also sees the scan chains. Sign-off holds it in each
# mode by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0.0 [get_ports scan_en]
set_input_delay -clock clk_rd 0.0 -add_delay [get_ports scan_en]
set_input_delay -clock clk_ring 0.0 -add_delay [get_ports scan_en]
# The tester changes scan_en between shift and capture with cycles to spare. A hold check against the
# functional clocks would only pad its fanout tree with delay cells.
set_false_path -hold -from [get_ports scan_en]
