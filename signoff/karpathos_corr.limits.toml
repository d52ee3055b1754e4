kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# A crossing's bound stays below one period of its fastest clock, 6.6667 ns from release 2.0 on
[timing]
max_delay_ns = 6.0

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Release 2.0 is the 150 MHz speed grade; releases 1.0 to 1.3 were closed at 137.5 MHz (7.2727 ns)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.2000]

[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# PORT BUDGETS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# DRIVERS AND LOADS
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "m_axis_*"
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"
max = 18.0

[[goal]]
figure = "bench_dump_slots"
max = 72

# OUTLINE
# Core sized at RTL freeze for 53% starting utilization at 1.6:1, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 2800000
