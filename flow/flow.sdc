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

# RESET BYPASS
# In shift, test_mode takes each reset pin past its synchronizer, straight to the registers and to the
# ring's shadow clear, under the 6.0 ns reset bound. With test_mode held at 0 the flow never timed that
# path, and repair left the shadow clear as chains of the smallest buffers. The flow times both settings.
unset_case_analysis [get_ports test_mode]

# CROSSING BOUNDS
# The flow keeps 0.5 ns of each 6.0 ns bound of the sign-off constraints back for what extraction adds.
set_max_delay 5.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_rd_n rst_ring_n}]
set_max_delay 5.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd]
set_max_delay 5.5 -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_core]
set_max_delay 5.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 5.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
