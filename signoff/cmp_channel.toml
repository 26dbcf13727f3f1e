include = "signoff/cmp_channel.limits.toml"
design = "designs/cmp_channel.json"

[files]
synth = "build/cmp_channel/results/1_synth.v"
odb = "build/cmp_channel/results/6_final.odb"
gds = "build/cmp_channel/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmp_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# partition budgets from the top floorplan, as the specification derives them
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lb_rd_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rx_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "lb_wr_ptr*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_grant"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "lb_rd_en"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lb_rd_addr*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "mb_wr_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lb_rd_ptr*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_done"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_id*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rx_credit"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
