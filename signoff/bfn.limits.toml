kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; ceiling at twice that
cells = 62000

[limits]
# 2% of the rail at 1.25 times the workload's power, restated at the workload's own power (static drop is linear in current)
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0

# the four chain-group clocks divided from scan_clk
[[timing.clock]]
name = "group_clk*"
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# port budgets by interface and mode

# element stream, west edge, from the adjacent channelizer
[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.0, 3.0]

# demodulator ports, east edge, across the die
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# register bus, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan data against the chain group clocks
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# in the scan modes every other port is applied and strobed by the tester like scan data
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: one 16-beam vector every 16 core cycles, from the workload run's FIGURE vector_cycles
[[goal]]
figure = "bench_vector_cycles"
max = 16

# latency: last beam sample of a frame out within 2,100 core cycles of its last element sample, FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max = 2100

# latency with every demodulator port taking one transfer in 16 cycles, the slowest sink that sustains the frame
# rate, FIGURE slow_sink_latency_cycles
[[goal]]
figure = "bench_slow_sink_latency_cycles"
max = 2100

# outline frozen with the RTL: 2,110 x 1,582 um die for 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3338100
