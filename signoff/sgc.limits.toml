# Ouarzazate-SGC stereo geometry corrector: limits from its requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3334]

[[timing.clock]]
name = "ahb_clk"
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "fs_clk"
modes = ["func", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.port]]
name = "vid_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "vid_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ahb_h*"
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fs_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "fs_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_pair_rate_pct"
min = 100

# Outline fixed at RTL freeze: a 3:2 rectangle at 52% utilization of the area left by macros and halos
[[goal]]
figure = "die_area_um2"
min = 9893000
max = 9893100
