include = "signoff/currant_cmp.limits.toml"
design = "designs/currant_cmp.json"
patience = 4

[files]
synth = "build/currant_cmp/results/1_synth.v"
odb = "build/currant_cmp/results/6_final.odb"
gds = "build/currant_cmp/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/currant_cmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/currant_cmp.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "cmp_channel"
lef = "build/cmp_channel/views/cmp_channel.lef"
gds = "build/cmp_channel/results/6_final.gds"
lib = { slow = "build/cmp_channel/views/cmp_channel_slow.lib", typical = "build/cmp_channel/views/cmp_channel_typical.lib", fast = "build/cmp_channel/views/cmp_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rx_credit*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*rst_n*"
modes = ["func"]
input_ns = [0.0, 0.0]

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
