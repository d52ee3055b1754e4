# Only the core clock, and one bound on a pin that does not exist: the readout and ring registers are
# left unconstrained.
create_clock -name clk_core -period 6.6667 [get_ports clk_core]
set_input_delay 1.0 -clock clk_core [get_ports s_axis_tvalid]
set_max_delay 5.0 -to [get_pins u_missing/D]
