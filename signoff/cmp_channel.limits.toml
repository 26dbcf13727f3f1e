kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.15, 0.35]
both_edges = true
against = "pin"

[[timing.port]]
name = "rx_frame*"
modes = ["func"]
input_ns = [0.15, 0.35]
both_edges = true
against = "pin"

[[goal]]
figure = "die_area_um2"
max = 10800
