kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_egr"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "egr*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
# The block's share of the 3 % per rail; the chip keeps the other 2 %.
ir_drop_pct = 1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_cycles_per_block"
max = 11.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

# OUTLINE
# Frozen at RTL freeze: 52 % utilization, aspect 1.5:1 with the long edge south.
[[goal]]
figure = "die_area_um2"
min = 3290000
max = 3360000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
