# CLOCKS
create_clock -name clk_core -period 6.6667 [get_ports clk_core]
create_clock -name clk_rd -period 10.0 [get_ports clk_rd]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.2000 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_rd]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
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
# Functional mode: reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates under their own enables
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_rd clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_* s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready ring_in_* test_mode scan_en scan_in[*]}]
set_load 0.050 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_load 0.010 [get_ports {s_axis_tready ring_out_* scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# West: input stream from the beamformer
set core_edge [at_mean_arrival clk_core]
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 2.9 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# East: dump stream to the readout serializer
set read_edge [at_mean_arrival clk_rd]
set_input_delay {*}$read_edge -max 5.0 [get_ports m_axis_tready]
set_input_delay {*}$read_edge -min 0.0 [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$read_edge -max 5.0 $east_outputs
set_output_delay {*}$read_edge -min 0.0 $east_outputs

# North: register ring
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# South: scan chains, timed with the clock of their own domain
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ring_chains [get_ports {scan_in[8] scan_in[9] scan_in[10]}]
set read_chains [get_ports {scan_in[11]}]
set_input_delay {*}$core_edge -max 2.9 $core_chains
set_input_delay {*}$core_edge -min 0.0 $core_chains
set_input_delay {*}$ring_edge -max 2.9 $ring_chains
set_input_delay {*}$ring_edge -min 0.0 $ring_chains
set_input_delay {*}$read_edge -max 2.9 $read_chains
set_input_delay {*}$read_edge -min 0.0 $read_chains
set core_tails [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_tails [get_ports {scan_out[8] scan_out[9] scan_out[10]}]
set read_tails [get_ports {scan_out[11]}]
set_output_delay {*}$core_edge -max 2.9 $core_tails
set_output_delay {*}$core_edge -min 0.0 $core_tails
set_output_delay {*}$ring_edge -max 2.9 $ring_tails
set_output_delay {*}$ring_edge -min 0.0 $ring_tails
set_output_delay {*}$read_edge -max 2.9 $read_tails
set_output_delay {*}$read_edge -min 0.0 $read_tails

# RESETS
set reset_pins [get_ports {rst_core_n rst_rd_n rst_ring_n}]
# The reset pins are asynchronous to every clock and reach only the reset synchronizers and the far
# domains' two-flop samplers, so the path is bounded like a crossing instead of timed against an edge,
# at the crossings' 6.0 ns.
set_max_delay 6.0 -ignore_clock_latency -from $reset_pins
# A hold check against an unrelated edge has no meaning for an asynchronous pin.
set_false_path -hold -from $reset_pins

# CLOCK DOMAIN CROSSINGS
# Every crossing bound is 6.0 ns: below one period of the fastest clock (clk_core, 6.6667 ns), so that two
# changes of a Gray pointer launched one core cycle apart arrive in their order, and below the two receiving
# periods (13.3 ns in the core, 20 ns in readout) that qualified words have before their qualifier is through.
# Core to readout: Gray write pointer into its synchronizer, FIFO words qualified by it. The bound keeps the
# word skew under one core cycle.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd]
# Core to readout: asynchronous clocks, so the hold check has no fixed edge to refer to.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd]
# Readout to core: Gray read pointer and the readout reset into core synchronizers.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_core]
# Readout to core: asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core]
# Ring to core: commit and status toggles into synchronizers, shadow settings held stable until acknowledge.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core: asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: acknowledge toggles into synchronizers, status snapshot qualified by its acknowledge.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring: asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
