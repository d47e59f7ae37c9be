# ORGANZA-ICR limits from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 instances. The bar is twice that, because
# synthesis settings alone move the count by half.
cells = 64000

[limits]
# Static drop must stay within 2% at 1.25 times each mode's power. Drop
# scales with current, so at the measured power the bar is 2 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# Clocks, test modes
[[timing.clock]]
name = ["test_clk0", "test_clk1", "test_clk2", "test_clk3"]
modes = ["capture", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# Any other clock, such as one generated at a multiplexer
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.21]

# Sample stream, across the die from the front end
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Result stream, to the adjacent frame synchronizer
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port in the test modes, at the scan budget
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: four passes with two lanes in at most 10,000 core cycles
[[goal]]
figure = "bench_frame_cycles"
max = 10000

# Outline fixed at RTL freeze from the starting utilization of 56% with the
# macros: 2,469.12 x 1,644.30 um = 4,059,974 um2, here rounded up to the next
# 1,000 um2. A larger outline, even by one row or one site, exceeds it.
[[goal]]
figure = "die_area_um2"
max = 4060000
