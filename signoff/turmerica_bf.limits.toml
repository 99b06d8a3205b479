# Turmerica-BF top level
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "bus_clk"
modes = ["func", "bist"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.452]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "acq_clk"
modes = ["func", "bist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "acq_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "shot_trig"
modes = ["func", "bist"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 3.0]

[[goal]]
figure = "bench_instant_cycles"
max = 256

[[goal]]
figure = "die_area_um2"
max = 6812300
