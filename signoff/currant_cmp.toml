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

# points that no input reaches at MERGE_WIDTH 2 or under the ring host's one-packet rule
[[coverage.exclude]]
module = "aligner"
text = ["else if (out_ready) begin"]
reason = "the bank packer's ready falls only for a second write cycle above MERGE_WIDTH 4, so at 2 the aligner's out_ready is constant 1"

[[coverage.exclude]]
module = "merge_array"
text = ["else if (enable) begin", "if (enable) begin"]
reason = "the stage enable is the bank packer's ready, which is constant 1 at MERGE_WIDTH 2"

[[coverage.exclude]]
module = "local_decoder"
text = ["else if (place_second) begin"]
reason = "at MERGE_WIDTH 2 a chunk that is still open after its first pixel holds that one pixel, so a second pixel placed with it always ends the chunk and the count never grows by two"

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (!acknowledge_ring) begin"]
reason = "the host sends a packet only after the previous one has come back round all nine nodes, at least 7 ring cycles each, while a node's acknowledge falls within 4 ring cycles of its send, so a node never decides with its acknowledge still high"
