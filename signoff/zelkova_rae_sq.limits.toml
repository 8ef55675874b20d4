kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 33,000 instances
cells = 66000

[limits]
# 2% per rail at 1.25 times power-virus power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[power]
corner = "slow_1p08V_125C"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

# pixel stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# result record and interrupt
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.25]

# control port on ctl_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_result_latency_cycles"
max = 45000

[[goal]]
figure = "bench_frame_cycles"
max = 45000

# square outline at 56% starting utilization with the spare cells
# (508 rows of 3,988 sites, die 1,935.36 um square); one row either way
[[goal]]
figure = "die_area_um2"
min = 3725000
max = 3760000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.999
max = 1.001
