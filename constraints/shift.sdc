# CLOCKS
# All three clock pins carry the 25 MHz tester clock in shift. The names stay those of functional mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rd -period 40.0 [get_ports clk_rd]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: reset pins straight to the registers, past the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan path selected and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_rd clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_* s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready ring_in_* test_mode scan_en scan_in[*]}]
set_load 0.050 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_load 0.010 [get_ports {s_axis_tready ring_out_* scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set read_edge [at_mean_arrival clk_rd]
set ring_edge [at_mean_arrival clk_ring]

# Scan chains
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ring_chains [get_ports {scan_in[8] scan_in[9] scan_in[10]}]
set read_chains [get_ports {scan_in[11]}]
set_input_delay {*}$core_edge -max 10.0 $core_chains
set_input_delay {*}$core_edge -min 0.0 $core_chains
set_input_delay {*}$ring_edge -max 10.0 $ring_chains
set_input_delay {*}$ring_edge -min 0.0 $ring_chains
set_input_delay {*}$read_edge -max 10.0 $read_chains
set_input_delay {*}$read_edge -min 0.0 $read_chains
set core_tails [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_tails [get_ports {scan_out[8] scan_out[9] scan_out[10]}]
set read_tails [get_ports {scan_out[11]}]
set_output_delay {*}$core_edge -max 10.0 $core_tails
set_output_delay {*}$core_edge -min 0.0 $core_tails
set_output_delay {*}$ring_edge -max 10.0 $ring_tails
set_output_delay {*}$ring_edge -min 0.0 $ring_tails
set_output_delay {*}$read_edge -max 10.0 $read_tails
set_output_delay {*}$read_edge -min 0.0 $read_tails

# West stream
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 10.0 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max 10.0 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# East stream
set_input_delay {*}$read_edge -max 10.0 [get_ports m_axis_tready]
set_input_delay {*}$read_edge -min 0.0 [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$read_edge -max 10.0 $east_outputs
set_output_delay {*}$read_edge -min 0.0 $east_outputs

# North ring
set_input_delay {*}$ring_edge -max 10.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 10.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# RESETS
set reset_pins [get_ports {rst_core_n rst_rd_n rst_ring_n}]
# The reset pins stay asynchronous in shift, where they reach every register directly. They are bounded
# like a crossing instead of timed against a clock edge.
set_max_delay 6.0 -ignore_clock_latency -from $reset_pins
# A hold check against an unrelated edge has no meaning for an asynchronous pin.
set_false_path -hold -from $reset_pins

# CLOCK DOMAIN CROSSINGS
# The three domains keep their functional crossings in shift, but chains never mix domains and the tester
# may skew the three clock pins. Every functional crossing keeps its bound.
# Core to readout: Gray write pointer and the FIFO words
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd]
# Core to readout: no hold relation between independently driven clock pins
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd]
# Readout to core: Gray read pointer and the readout reset
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_core]
# Readout to core: no hold relation
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core]
# Ring to core: commit and status toggles, shadow settings
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core: no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: acknowledge toggles and the status snapshot
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring: no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
