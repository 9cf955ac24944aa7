kind = "block"
kit = "ihp-sg13g2"
cells = 4000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func", "me_off"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.292]

[[timing.clock]]
name = "hclk"
modes = ["func", "me_off"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "ref_*"
modes = ["func", "me_off"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "cur_*"
modes = ["func", "me_off"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "pvec_*"
modes = ["func", "me_off"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "vec_*"
modes = ["func", "me_off"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "me_off"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["func", "me_off"]
input_pct = [0.0, 45.4]
output_pct = [0.0, 50.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_block_cycles"
max = 64

# Outline at RTL freeze: 53% flat utilization, to the nearest half point, of
# the frozen design's 4,787,415 um2 of standard cells and SRAM after routing
# (842,156 + 3,945,259 um2). 53.5% gives 8,948,439 um2, 52.5% 9,118,886 um2.
[[goal]]
figure = "die_area_um2"
min = 8948000
max = 9119000
