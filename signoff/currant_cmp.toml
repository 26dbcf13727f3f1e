include = "signoff/currant_cmp.limits.toml"
design = "designs/currant_cmp.json"
patience = 4

# the partition's views and GDS; -D channel_views=DIR takes a copy from elsewhere
[vars]
channel_views = "build/cmp_channel/views"
channel_gds = "build/cmp_channel/results/6_final.gds"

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
lef = "$channel_views/cmp_channel.lef"
gds = "$channel_gds"
lib = { slow = "$channel_views/cmp_channel_slow.lib", typical = "$channel_views/cmp_channel_typical.lib", fast = "$channel_views/cmp_channel_fast.lib" }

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock tree to the other"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "fixed AXI4 write fields: every tile row is one INCR burst of two full 256-bit beats at a 64-byte aligned address"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_ring_node.acknowledge", "u_top_regs.u_ring_node.request_ring"]
reason = "register ring request and acknowledge handshake between ring_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and synchronized once at the top for the whole block"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and synchronized once at the top for the whole block"

[[crossing]]
scheme = "reset"
from = ["u_output_writer.axi_bready", "u_top_regs.u_ring_node.ring_running"]
modes = ["func"]
reason = "each domain's running flag into the other domain's synchronizer, which resets the handshake; synthesis shares the core flag with axi_bready, which equals it"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_ring_node.packet"]
to = ["u_top_regs.u_ring_node.request_address", "u_top_regs.u_ring_node.request_data", "u_top_regs.u_ring_node.request_write"]
reason = "register address and data held in the ring node while the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_ring_node.response_data_held", "u_top_regs.u_ring_node.response_error_held"]
to = ["u_top_regs.u_ring_node.packet"]
reason = "read data held in the core side until the synchronized acknowledge returns"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
to = ["u_chan*.rx_rst_n"]
reason = "each link reset pin goes straight to its partition's rx_rst_n and reaches no top register. The partition synchronizes it in its rx_clk domain, and its own run checks that crossing"

[[crossing]]
scheme = "other"
from = ["scan_in[0]", "u_chan*.scan_out[0]"]
to = ["u_chan*.scan_in[0]", "scan_out[0]"]
reason = "scan chain 0 holds only the partitions' falling-edge rx capture flops, so it passes from each rx_clk to the next and meets core_clk at its ports. It shifts only in shift mode, where every tree runs on the core_clk pin, and scan_en holds it in functional operation"

[[crossing]]
scheme = "other"
from = ["u_chan*.scan_out[3]"]
to = ["u_chan*.scan_in[3]", "scan_out[3]"]
reason = "scan chain 3 leaves each partition from the lockup latch after its ring_clk flops and enters the next one on core_clk flops. It shifts only in shift mode, where every tree runs on the core_clk pin, and scan_en holds it in functional operation"

# power at the signed-off ring period; the bench runs the ring faster by default
[power]
workload = "test=workload +ring_ns=10"
# supply bumps, written by scripts/bumps.py from the bump pins of the top
# (65 on VDD, 84 on VSS, each as points 2 um apart on
# the M9 strap under its 16 um pad)
sources.VDD = [
  ["M9", 42.451, 33.760],
  ["M9", 42.451, 35.760],
  ["M9", 42.451, 37.760],
  ["M9", 42.451, 39.760],
  ["M9", 42.451, 41.760],
  ["M9", 42.451, 43.760],
  ["M9", 42.451, 45.760],
  ["M9", 42.451, 47.760],
  ["M9", 42.451, 49.760],
  ["M9", 42.451, 83.760],
  ["M9", 42.451, 85.760],
  ["M9", 42.451, 87.760],
  ["M9", 42.451, 89.760],
  ["M9", 42.451, 91.760],
  ["M9", 42.451, 93.760],
  ["M9", 42.451, 95.760],
  ["M9", 42.451, 97.760],
  ["M9", 42.451, 99.760],
  ["M9", 42.451, 133.760],
  ["M9", 42.451, 135.760],
  ["M9", 42.451, 137.760],
  ["M9", 42.451, 139.760],
  ["M9", 42.451, 141.760],
  ["M9", 42.451, 143.760],
  ["M9", 42.451, 145.760],
  ["M9", 42.451, 147.760],
  ["M9", 42.451, 149.760],
  ["M9", 42.451, 183.760],
  ["M9", 42.451, 185.760],
  ["M9", 42.451, 187.760],
  ["M9", 42.451, 189.760],
  ["M9", 42.451, 191.760],
  ["M9", 42.451, 193.760],
  ["M9", 42.451, 195.760],
  ["M9", 42.451, 197.760],
  ["M9", 42.451, 199.760],
  ["M9", 42.451, 233.760],
  ["M9", 42.451, 235.760],
  ["M9", 42.451, 237.760],
  ["M9", 42.451, 239.760],
  ["M9", 42.451, 241.760],
  ["M9", 42.451, 243.760],
  ["M9", 42.451, 245.760],
  ["M9", 42.451, 247.760],
  ["M9", 42.451, 249.760],
  ["M9", 92.451, 33.760],
  ["M9", 92.451, 35.760],
  ["M9", 92.451, 37.760],
  ["M9", 92.451, 39.760],
  ["M9", 92.451, 41.760],
  ["M9", 92.451, 43.760],
  ["M9", 92.451, 45.760],
  ["M9", 92.451, 47.760],
  ["M9", 92.451, 49.760],
  ["M9", 92.451, 83.760],
  ["M9", 92.451, 85.760],
  ["M9", 92.451, 87.760],
  ["M9", 92.451, 89.760],
  ["M9", 92.451, 91.760],
  ["M9", 92.451, 93.760],
  ["M9", 92.451, 95.760],
  ["M9", 92.451, 97.760],
  ["M9", 92.451, 99.760],
  ["M9", 92.451, 133.760],
  ["M9", 92.451, 135.760],
  ["M9", 92.451, 137.760],
  ["M9", 92.451, 139.760],
  ["M9", 92.451, 141.760],
  ["M9", 92.451, 143.760],
  ["M9", 92.451, 145.760],
  ["M9", 92.451, 147.760],
  ["M9", 92.451, 149.760],
  ["M9", 92.451, 183.760],
  ["M9", 92.451, 185.760],
  ["M9", 92.451, 187.760],
  ["M9", 92.451, 189.760],
  ["M9", 92.451, 191.760],
  ["M9", 92.451, 193.760],
  ["M9", 92.451, 195.760],
  ["M9", 92.451, 197.760],
  ["M9", 92.451, 199.760],
  ["M9", 92.451, 233.760],
  ["M9", 92.451, 235.760],
  ["M9", 92.451, 237.760],
  ["M9", 92.451, 239.760],
  ["M9", 92.451, 241.760],
  ["M9", 92.451, 243.760],
  ["M9", 92.451, 245.760],
  ["M9", 92.451, 247.760],
  ["M9", 92.451, 249.760],
  ["M9", 142.451, 33.760],
  ["M9", 142.451, 35.760],
  ["M9", 142.451, 37.760],
  ["M9", 142.451, 39.760],
  ["M9", 142.451, 41.760],
  ["M9", 142.451, 43.760],
  ["M9", 142.451, 45.760],
  ["M9", 142.451, 47.760],
  ["M9", 142.451, 49.760],
  ["M9", 142.451, 83.760],
  ["M9", 142.451, 85.760],
  ["M9", 142.451, 87.760],
  ["M9", 142.451, 89.760],
  ["M9", 142.451, 91.760],
  ["M9", 142.451, 93.760],
  ["M9", 142.451, 95.760],
  ["M9", 142.451, 97.760],
  ["M9", 142.451, 99.760],
  ["M9", 142.451, 133.760],
  ["M9", 142.451, 135.760],
  ["M9", 142.451, 137.760],
  ["M9", 142.451, 139.760],
  ["M9", 142.451, 141.760],
  ["M9", 142.451, 143.760],
  ["M9", 142.451, 145.760],
  ["M9", 142.451, 147.760],
  ["M9", 142.451, 149.760],
  ["M9", 142.451, 183.760],
  ["M9", 142.451, 185.760],
  ["M9", 142.451, 187.760],
  ["M9", 142.451, 189.760],
  ["M9", 142.451, 191.760],
  ["M9", 142.451, 193.760],
  ["M9", 142.451, 195.760],
  ["M9", 142.451, 197.760],
  ["M9", 142.451, 199.760],
  ["M9", 142.451, 233.760],
  ["M9", 142.451, 235.760],
  ["M9", 142.451, 237.760],
  ["M9", 142.451, 239.760],
  ["M9", 142.451, 241.760],
  ["M9", 142.451, 243.760],
  ["M9", 142.451, 245.760],
  ["M9", 142.451, 247.760],
  ["M9", 142.451, 249.760],
  ["M9", 192.451, 33.760],
  ["M9", 192.451, 35.760],
  ["M9", 192.451, 37.760],
  ["M9", 192.451, 39.760],
  ["M9", 192.451, 41.760],
  ["M9", 192.451, 43.760],
  ["M9", 192.451, 45.760],
  ["M9", 192.451, 47.760],
  ["M9", 192.451, 49.760],
  ["M9", 192.451, 83.760],
  ["M9", 192.451, 85.760],
  ["M9", 192.451, 87.760],
  ["M9", 192.451, 89.760],
  ["M9", 192.451, 91.760],
  ["M9", 192.451, 93.760],
  ["M9", 192.451, 95.760],
  ["M9", 192.451, 97.760],
  ["M9", 192.451, 99.760],
  ["M9", 192.451, 133.760],
  ["M9", 192.451, 135.760],
  ["M9", 192.451, 137.760],
  ["M9", 192.451, 139.760],
  ["M9", 192.451, 141.760],
  ["M9", 192.451, 143.760],
  ["M9", 192.451, 145.760],
  ["M9", 192.451, 147.760],
  ["M9", 192.451, 149.760],
  ["M9", 192.451, 183.760],
  ["M9", 192.451, 185.760],
  ["M9", 192.451, 187.760],
  ["M9", 192.451, 189.760],
  ["M9", 192.451, 191.760],
  ["M9", 192.451, 193.760],
  ["M9", 192.451, 195.760],
  ["M9", 192.451, 197.760],
  ["M9", 192.451, 199.760],
  ["M9", 192.451, 233.760],
  ["M9", 192.451, 235.760],
  ["M9", 192.451, 237.760],
  ["M9", 192.451, 239.760],
  ["M9", 192.451, 241.760],
  ["M9", 192.451, 243.760],
  ["M9", 192.451, 245.760],
  ["M9", 192.451, 247.760],
  ["M9", 192.451, 249.760],
  ["M9", 242.451, 33.760],
  ["M9", 242.451, 35.760],
  ["M9", 242.451, 37.760],
  ["M9", 242.451, 39.760],
  ["M9", 242.451, 41.760],
  ["M9", 242.451, 43.760],
  ["M9", 242.451, 45.760],
  ["M9", 242.451, 47.760],
  ["M9", 242.451, 49.760],
  ["M9", 242.451, 83.760],
  ["M9", 242.451, 85.760],
  ["M9", 242.451, 87.760],
  ["M9", 242.451, 89.760],
  ["M9", 242.451, 91.760],
  ["M9", 242.451, 93.760],
  ["M9", 242.451, 95.760],
  ["M9", 242.451, 97.760],
  ["M9", 242.451, 99.760],
  ["M9", 242.451, 133.760],
  ["M9", 242.451, 135.760],
  ["M9", 242.451, 137.760],
  ["M9", 242.451, 139.760],
  ["M9", 242.451, 141.760],
  ["M9", 242.451, 143.760],
  ["M9", 242.451, 145.760],
  ["M9", 242.451, 147.760],
  ["M9", 242.451, 149.760],
  ["M9", 242.451, 183.760],
  ["M9", 242.451, 185.760],
  ["M9", 242.451, 187.760],
  ["M9", 242.451, 189.760],
  ["M9", 242.451, 191.760],
  ["M9", 242.451, 193.760],
  ["M9", 242.451, 195.760],
  ["M9", 242.451, 197.760],
  ["M9", 242.451, 199.760],
  ["M9", 242.451, 233.760],
  ["M9", 242.451, 235.760],
  ["M9", 242.451, 237.760],
  ["M9", 242.451, 239.760],
  ["M9", 242.451, 241.760],
  ["M9", 242.451, 243.760],
  ["M9", 242.451, 245.760],
  ["M9", 242.451, 247.760],
  ["M9", 242.451, 249.760],
  ["M9", 292.451, 33.760],
  ["M9", 292.451, 35.760],
  ["M9", 292.451, 37.760],
  ["M9", 292.451, 39.760],
  ["M9", 292.451, 41.760],
  ["M9", 292.451, 43.760],
  ["M9", 292.451, 45.760],
  ["M9", 292.451, 47.760],
  ["M9", 292.451, 49.760],
  ["M9", 292.451, 83.760],
  ["M9", 292.451, 85.760],
  ["M9", 292.451, 87.760],
  ["M9", 292.451, 89.760],
  ["M9", 292.451, 91.760],
  ["M9", 292.451, 93.760],
  ["M9", 292.451, 95.760],
  ["M9", 292.451, 97.760],
  ["M9", 292.451, 99.760],
  ["M9", 292.451, 133.760],
  ["M9", 292.451, 135.760],
  ["M9", 292.451, 137.760],
  ["M9", 292.451, 139.760],
  ["M9", 292.451, 141.760],
  ["M9", 292.451, 143.760],
  ["M9", 292.451, 145.760],
  ["M9", 292.451, 147.760],
  ["M9", 292.451, 149.760],
  ["M9", 292.451, 183.760],
  ["M9", 292.451, 185.760],
  ["M9", 292.451, 187.760],
  ["M9", 292.451, 189.760],
  ["M9", 292.451, 191.760],
  ["M9", 292.451, 193.760],
  ["M9", 292.451, 195.760],
  ["M9", 292.451, 197.760],
  ["M9", 292.451, 199.760],
  ["M9", 292.451, 233.760],
  ["M9", 292.451, 235.760],
  ["M9", 292.451, 237.760],
  ["M9", 292.451, 239.760],
  ["M9", 292.451, 241.760],
  ["M9", 292.451, 243.760],
  ["M9", 292.451, 245.760],
  ["M9", 292.451, 247.760],
  ["M9", 292.451, 249.760],
  ["M9", 342.451, 33.760],
  ["M9", 342.451, 35.760],
  ["M9", 342.451, 37.760],
  ["M9", 342.451, 39.760],
  ["M9", 342.451, 41.760],
  ["M9", 342.451, 43.760],
  ["M9", 342.451, 45.760],
  ["M9", 342.451, 47.760],
  ["M9", 342.451, 49.760],
  ["M9", 342.451, 83.760],
  ["M9", 342.451, 85.760],
  ["M9", 342.451, 87.760],
  ["M9", 342.451, 89.760],
  ["M9", 342.451, 91.760],
  ["M9", 342.451, 93.760],
  ["M9", 342.451, 95.760],
  ["M9", 342.451, 97.760],
  ["M9", 342.451, 99.760],
  ["M9", 342.451, 133.760],
  ["M9", 342.451, 135.760],
  ["M9", 342.451, 137.760],
  ["M9", 342.451, 139.760],
  ["M9", 342.451, 141.760],
  ["M9", 342.451, 143.760],
  ["M9", 342.451, 145.760],
  ["M9", 342.451, 147.760],
  ["M9", 342.451, 149.760],
  ["M9", 342.451, 183.760],
  ["M9", 342.451, 185.760],
  ["M9", 342.451, 187.760],
  ["M9", 342.451, 189.760],
  ["M9", 342.451, 191.760],
  ["M9", 342.451, 193.760],
  ["M9", 342.451, 195.760],
  ["M9", 342.451, 197.760],
  ["M9", 342.451, 199.760],
  ["M9", 342.451, 233.760],
  ["M9", 342.451, 235.760],
  ["M9", 342.451, 237.760],
  ["M9", 342.451, 239.760],
  ["M9", 342.451, 241.760],
  ["M9", 342.451, 243.760],
  ["M9", 342.451, 245.760],
  ["M9", 342.451, 247.760],
  ["M9", 342.451, 249.760],
  ["M9", 392.451, 33.760],
  ["M9", 392.451, 35.760],
  ["M9", 392.451, 37.760],
  ["M9", 392.451, 39.760],
  ["M9", 392.451, 41.760],
  ["M9", 392.451, 43.760],
  ["M9", 392.451, 45.760],
  ["M9", 392.451, 47.760],
  ["M9", 392.451, 49.760],
  ["M9", 392.451, 83.760],
  ["M9", 392.451, 85.760],
  ["M9", 392.451, 87.760],
  ["M9", 392.451, 89.760],
  ["M9", 392.451, 91.760],
  ["M9", 392.451, 93.760],
  ["M9", 392.451, 95.760],
  ["M9", 392.451, 97.760],
  ["M9", 392.451, 99.760],
  ["M9", 392.451, 133.760],
  ["M9", 392.451, 135.760],
  ["M9", 392.451, 137.760],
  ["M9", 392.451, 139.760],
  ["M9", 392.451, 141.760],
  ["M9", 392.451, 143.760],
  ["M9", 392.451, 145.760],
  ["M9", 392.451, 147.760],
  ["M9", 392.451, 149.760],
  ["M9", 392.451, 183.760],
  ["M9", 392.451, 185.760],
  ["M9", 392.451, 187.760],
  ["M9", 392.451, 189.760],
  ["M9", 392.451, 191.760],
  ["M9", 392.451, 193.760],
  ["M9", 392.451, 195.760],
  ["M9", 392.451, 197.760],
  ["M9", 392.451, 199.760],
  ["M9", 392.451, 233.760],
  ["M9", 392.451, 235.760],
  ["M9", 392.451, 237.760],
  ["M9", 392.451, 239.760],
  ["M9", 392.451, 241.760],
  ["M9", 392.451, 243.760],
  ["M9", 392.451, 245.760],
  ["M9", 392.451, 247.760],
  ["M9", 392.451, 249.760],
  ["M9", 442.451, 33.760],
  ["M9", 442.451, 35.760],
  ["M9", 442.451, 37.760],
  ["M9", 442.451, 39.760],
  ["M9", 442.451, 41.760],
  ["M9", 442.451, 43.760],
  ["M9", 442.451, 45.760],
  ["M9", 442.451, 47.760],
  ["M9", 442.451, 49.760],
  ["M9", 442.451, 83.760],
  ["M9", 442.451, 85.760],
  ["M9", 442.451, 87.760],
  ["M9", 442.451, 89.760],
  ["M9", 442.451, 91.760],
  ["M9", 442.451, 93.760],
  ["M9", 442.451, 95.760],
  ["M9", 442.451, 97.760],
  ["M9", 442.451, 99.760],
  ["M9", 442.451, 133.760],
  ["M9", 442.451, 135.760],
  ["M9", 442.451, 137.760],
  ["M9", 442.451, 139.760],
  ["M9", 442.451, 141.760],
  ["M9", 442.451, 143.760],
  ["M9", 442.451, 145.760],
  ["M9", 442.451, 147.760],
  ["M9", 442.451, 149.760],
  ["M9", 442.451, 183.760],
  ["M9", 442.451, 185.760],
  ["M9", 442.451, 187.760],
  ["M9", 442.451, 189.760],
  ["M9", 442.451, 191.760],
  ["M9", 442.451, 193.760],
  ["M9", 442.451, 195.760],
  ["M9", 442.451, 197.760],
  ["M9", 442.451, 199.760],
  ["M9", 442.451, 233.760],
  ["M9", 442.451, 235.760],
  ["M9", 442.451, 237.760],
  ["M9", 442.451, 239.760],
  ["M9", 442.451, 241.760],
  ["M9", 442.451, 243.760],
  ["M9", 442.451, 245.760],
  ["M9", 442.451, 247.760],
  ["M9", 442.451, 249.760],
  ["M9", 492.451, 33.760],
  ["M9", 492.451, 35.760],
  ["M9", 492.451, 37.760],
  ["M9", 492.451, 39.760],
  ["M9", 492.451, 41.760],
  ["M9", 492.451, 43.760],
  ["M9", 492.451, 45.760],
  ["M9", 492.451, 47.760],
  ["M9", 492.451, 49.760],
  ["M9", 492.451, 83.760],
  ["M9", 492.451, 85.760],
  ["M9", 492.451, 87.760],
  ["M9", 492.451, 89.760],
  ["M9", 492.451, 91.760],
  ["M9", 492.451, 93.760],
  ["M9", 492.451, 95.760],
  ["M9", 492.451, 97.760],
  ["M9", 492.451, 99.760],
  ["M9", 492.451, 133.760],
  ["M9", 492.451, 135.760],
  ["M9", 492.451, 137.760],
  ["M9", 492.451, 139.760],
  ["M9", 492.451, 141.760],
  ["M9", 492.451, 143.760],
  ["M9", 492.451, 145.760],
  ["M9", 492.451, 147.760],
  ["M9", 492.451, 149.760],
  ["M9", 492.451, 183.760],
  ["M9", 492.451, 185.760],
  ["M9", 492.451, 187.760],
  ["M9", 492.451, 189.760],
  ["M9", 492.451, 191.760],
  ["M9", 492.451, 193.760],
  ["M9", 492.451, 195.760],
  ["M9", 492.451, 197.760],
  ["M9", 492.451, 199.760],
  ["M9", 492.451, 233.760],
  ["M9", 492.451, 235.760],
  ["M9", 492.451, 237.760],
  ["M9", 492.451, 239.760],
  ["M9", 492.451, 241.760],
  ["M9", 492.451, 243.760],
  ["M9", 492.451, 245.760],
  ["M9", 492.451, 247.760],
  ["M9", 492.451, 249.760],
  ["M9", 542.451, 33.760],
  ["M9", 542.451, 35.760],
  ["M9", 542.451, 37.760],
  ["M9", 542.451, 39.760],
  ["M9", 542.451, 41.760],
  ["M9", 542.451, 43.760],
  ["M9", 542.451, 45.760],
  ["M9", 542.451, 47.760],
  ["M9", 542.451, 49.760],
  ["M9", 542.451, 83.760],
  ["M9", 542.451, 85.760],
  ["M9", 542.451, 87.760],
  ["M9", 542.451, 89.760],
  ["M9", 542.451, 91.760],
  ["M9", 542.451, 93.760],
  ["M9", 542.451, 95.760],
  ["M9", 542.451, 97.760],
  ["M9", 542.451, 99.760],
  ["M9", 542.451, 133.760],
  ["M9", 542.451, 135.760],
  ["M9", 542.451, 137.760],
  ["M9", 542.451, 139.760],
  ["M9", 542.451, 141.760],
  ["M9", 542.451, 143.760],
  ["M9", 542.451, 145.760],
  ["M9", 542.451, 147.760],
  ["M9", 542.451, 149.760],
  ["M9", 542.451, 183.760],
  ["M9", 542.451, 185.760],
  ["M9", 542.451, 187.760],
  ["M9", 542.451, 189.760],
  ["M9", 542.451, 191.760],
  ["M9", 542.451, 193.760],
  ["M9", 542.451, 195.760],
  ["M9", 542.451, 197.760],
  ["M9", 542.451, 199.760],
  ["M9", 542.451, 233.760],
  ["M9", 542.451, 235.760],
  ["M9", 542.451, 237.760],
  ["M9", 542.451, 239.760],
  ["M9", 542.451, 241.760],
  ["M9", 542.451, 243.760],
  ["M9", 542.451, 245.760],
  ["M9", 542.451, 247.760],
  ["M9", 542.451, 249.760],
  ["M9", 592.451, 33.760],
  ["M9", 592.451, 35.760],
  ["M9", 592.451, 37.760],
  ["M9", 592.451, 39.760],
  ["M9", 592.451, 41.760],
  ["M9", 592.451, 43.760],
  ["M9", 592.451, 45.760],
  ["M9", 592.451, 47.760],
  ["M9", 592.451, 49.760],
  ["M9", 592.451, 83.760],
  ["M9", 592.451, 85.760],
  ["M9", 592.451, 87.760],
  ["M9", 592.451, 89.760],
  ["M9", 592.451, 91.760],
  ["M9", 592.451, 93.760],
  ["M9", 592.451, 95.760],
  ["M9", 592.451, 97.760],
  ["M9", 592.451, 99.760],
  ["M9", 592.451, 133.760],
  ["M9", 592.451, 135.760],
  ["M9", 592.451, 137.760],
  ["M9", 592.451, 139.760],
  ["M9", 592.451, 141.760],
  ["M9", 592.451, 143.760],
  ["M9", 592.451, 145.760],
  ["M9", 592.451, 147.760],
  ["M9", 592.451, 149.760],
  ["M9", 592.451, 183.760],
  ["M9", 592.451, 185.760],
  ["M9", 592.451, 187.760],
  ["M9", 592.451, 189.760],
  ["M9", 592.451, 191.760],
  ["M9", 592.451, 193.760],
  ["M9", 592.451, 195.760],
  ["M9", 592.451, 197.760],
  ["M9", 592.451, 199.760],
  ["M9", 592.451, 233.760],
  ["M9", 592.451, 235.760],
  ["M9", 592.451, 237.760],
  ["M9", 592.451, 239.760],
  ["M9", 592.451, 241.760],
  ["M9", 592.451, 243.760],
  ["M9", 592.451, 245.760],
  ["M9", 592.451, 247.760],
  ["M9", 592.451, 249.760],
  ["M9", 642.451, 33.760],
  ["M9", 642.451, 35.760],
  ["M9", 642.451, 37.760],
  ["M9", 642.451, 39.760],
  ["M9", 642.451, 41.760],
  ["M9", 642.451, 43.760],
  ["M9", 642.451, 45.760],
  ["M9", 642.451, 47.760],
  ["M9", 642.451, 49.760],
  ["M9", 642.451, 83.760],
  ["M9", 642.451, 85.760],
  ["M9", 642.451, 87.760],
  ["M9", 642.451, 89.760],
  ["M9", 642.451, 91.760],
  ["M9", 642.451, 93.760],
  ["M9", 642.451, 95.760],
  ["M9", 642.451, 97.760],
  ["M9", 642.451, 99.760],
  ["M9", 642.451, 133.760],
  ["M9", 642.451, 135.760],
  ["M9", 642.451, 137.760],
  ["M9", 642.451, 139.760],
  ["M9", 642.451, 141.760],
  ["M9", 642.451, 143.760],
  ["M9", 642.451, 145.760],
  ["M9", 642.451, 147.760],
  ["M9", 642.451, 149.760],
  ["M9", 642.451, 183.760],
  ["M9", 642.451, 185.760],
  ["M9", 642.451, 187.760],
  ["M9", 642.451, 189.760],
  ["M9", 642.451, 191.760],
  ["M9", 642.451, 193.760],
  ["M9", 642.451, 195.760],
  ["M9", 642.451, 197.760],
  ["M9", 642.451, 199.760],
  ["M9", 642.451, 233.760],
  ["M9", 642.451, 235.760],
  ["M9", 642.451, 237.760],
  ["M9", 642.451, 239.760],
  ["M9", 642.451, 241.760],
  ["M9", 642.451, 243.760],
  ["M9", 642.451, 245.760],
  ["M9", 642.451, 247.760],
  ["M9", 642.451, 249.760],
]
sources.VSS = [
  ["M9", 17.451, 8.760],
  ["M9", 17.451, 10.760],
  ["M9", 17.451, 12.760],
  ["M9", 17.451, 14.760],
  ["M9", 17.451, 16.760],
  ["M9", 17.451, 18.760],
  ["M9", 17.451, 20.760],
  ["M9", 17.451, 22.760],
  ["M9", 17.451, 24.760],
  ["M9", 17.451, 58.760],
  ["M9", 17.451, 60.760],
  ["M9", 17.451, 62.760],
  ["M9", 17.451, 64.760],
  ["M9", 17.451, 66.760],
  ["M9", 17.451, 68.760],
  ["M9", 17.451, 70.760],
  ["M9", 17.451, 72.760],
  ["M9", 17.451, 74.760],
  ["M9", 17.451, 108.760],
  ["M9", 17.451, 110.760],
  ["M9", 17.451, 112.760],
  ["M9", 17.451, 114.760],
  ["M9", 17.451, 116.760],
  ["M9", 17.451, 118.760],
  ["M9", 17.451, 120.760],
  ["M9", 17.451, 122.760],
  ["M9", 17.451, 124.760],
  ["M9", 17.451, 158.760],
  ["M9", 17.451, 160.760],
  ["M9", 17.451, 162.760],
  ["M9", 17.451, 164.760],
  ["M9", 17.451, 166.760],
  ["M9", 17.451, 168.760],
  ["M9", 17.451, 170.760],
  ["M9", 17.451, 172.760],
  ["M9", 17.451, 174.760],
  ["M9", 17.451, 208.760],
  ["M9", 17.451, 210.760],
  ["M9", 17.451, 212.760],
  ["M9", 17.451, 214.760],
  ["M9", 17.451, 216.760],
  ["M9", 17.451, 218.760],
  ["M9", 17.451, 220.760],
  ["M9", 17.451, 222.760],
  ["M9", 17.451, 224.760],
  ["M9", 17.451, 258.760],
  ["M9", 17.451, 260.760],
  ["M9", 17.451, 262.760],
  ["M9", 17.451, 264.760],
  ["M9", 17.451, 266.760],
  ["M9", 17.451, 268.760],
  ["M9", 17.451, 270.760],
  ["M9", 17.451, 272.760],
  ["M9", 17.451, 274.760],
  ["M9", 67.451, 8.760],
  ["M9", 67.451, 10.760],
  ["M9", 67.451, 12.760],
  ["M9", 67.451, 14.760],
  ["M9", 67.451, 16.760],
  ["M9", 67.451, 18.760],
  ["M9", 67.451, 20.760],
  ["M9", 67.451, 22.760],
  ["M9", 67.451, 24.760],
  ["M9", 67.451, 58.760],
  ["M9", 67.451, 60.760],
  ["M9", 67.451, 62.760],
  ["M9", 67.451, 64.760],
  ["M9", 67.451, 66.760],
  ["M9", 67.451, 68.760],
  ["M9", 67.451, 70.760],
  ["M9", 67.451, 72.760],
  ["M9", 67.451, 74.760],
  ["M9", 67.451, 108.760],
  ["M9", 67.451, 110.760],
  ["M9", 67.451, 112.760],
  ["M9", 67.451, 114.760],
  ["M9", 67.451, 116.760],
  ["M9", 67.451, 118.760],
  ["M9", 67.451, 120.760],
  ["M9", 67.451, 122.760],
  ["M9", 67.451, 124.760],
  ["M9", 67.451, 158.760],
  ["M9", 67.451, 160.760],
  ["M9", 67.451, 162.760],
  ["M9", 67.451, 164.760],
  ["M9", 67.451, 166.760],
  ["M9", 67.451, 168.760],
  ["M9", 67.451, 170.760],
  ["M9", 67.451, 172.760],
  ["M9", 67.451, 174.760],
  ["M9", 67.451, 208.760],
  ["M9", 67.451, 210.760],
  ["M9", 67.451, 212.760],
  ["M9", 67.451, 214.760],
  ["M9", 67.451, 216.760],
  ["M9", 67.451, 218.760],
  ["M9", 67.451, 220.760],
  ["M9", 67.451, 222.760],
  ["M9", 67.451, 224.760],
  ["M9", 67.451, 258.760],
  ["M9", 67.451, 260.760],
  ["M9", 67.451, 262.760],
  ["M9", 67.451, 264.760],
  ["M9", 67.451, 266.760],
  ["M9", 67.451, 268.760],
  ["M9", 67.451, 270.760],
  ["M9", 67.451, 272.760],
  ["M9", 67.451, 274.760],
  ["M9", 117.451, 8.760],
  ["M9", 117.451, 10.760],
  ["M9", 117.451, 12.760],
  ["M9", 117.451, 14.760],
  ["M9", 117.451, 16.760],
  ["M9", 117.451, 18.760],
  ["M9", 117.451, 20.760],
  ["M9", 117.451, 22.760],
  ["M9", 117.451, 24.760],
  ["M9", 117.451, 58.760],
  ["M9", 117.451, 60.760],
  ["M9", 117.451, 62.760],
  ["M9", 117.451, 64.760],
  ["M9", 117.451, 66.760],
  ["M9", 117.451, 68.760],
  ["M9", 117.451, 70.760],
  ["M9", 117.451, 72.760],
  ["M9", 117.451, 74.760],
  ["M9", 117.451, 108.760],
  ["M9", 117.451, 110.760],
  ["M9", 117.451, 112.760],
  ["M9", 117.451, 114.760],
  ["M9", 117.451, 116.760],
  ["M9", 117.451, 118.760],
  ["M9", 117.451, 120.760],
  ["M9", 117.451, 122.760],
  ["M9", 117.451, 124.760],
  ["M9", 117.451, 158.760],
  ["M9", 117.451, 160.760],
  ["M9", 117.451, 162.760],
  ["M9", 117.451, 164.760],
  ["M9", 117.451, 166.760],
  ["M9", 117.451, 168.760],
  ["M9", 117.451, 170.760],
  ["M9", 117.451, 172.760],
  ["M9", 117.451, 174.760],
  ["M9", 117.451, 208.760],
  ["M9", 117.451, 210.760],
  ["M9", 117.451, 212.760],
  ["M9", 117.451, 214.760],
  ["M9", 117.451, 216.760],
  ["M9", 117.451, 218.760],
  ["M9", 117.451, 220.760],
  ["M9", 117.451, 222.760],
  ["M9", 117.451, 224.760],
  ["M9", 117.451, 258.760],
  ["M9", 117.451, 260.760],
  ["M9", 117.451, 262.760],
  ["M9", 117.451, 264.760],
  ["M9", 117.451, 266.760],
  ["M9", 117.451, 268.760],
  ["M9", 117.451, 270.760],
  ["M9", 117.451, 272.760],
  ["M9", 117.451, 274.760],
  ["M9", 167.451, 8.760],
  ["M9", 167.451, 10.760],
  ["M9", 167.451, 12.760],
  ["M9", 167.451, 14.760],
  ["M9", 167.451, 16.760],
  ["M9", 167.451, 18.760],
  ["M9", 167.451, 20.760],
  ["M9", 167.451, 22.760],
  ["M9", 167.451, 24.760],
  ["M9", 167.451, 58.760],
  ["M9", 167.451, 60.760],
  ["M9", 167.451, 62.760],
  ["M9", 167.451, 64.760],
  ["M9", 167.451, 66.760],
  ["M9", 167.451, 68.760],
  ["M9", 167.451, 70.760],
  ["M9", 167.451, 72.760],
  ["M9", 167.451, 74.760],
  ["M9", 167.451, 108.760],
  ["M9", 167.451, 110.760],
  ["M9", 167.451, 112.760],
  ["M9", 167.451, 114.760],
  ["M9", 167.451, 116.760],
  ["M9", 167.451, 118.760],
  ["M9", 167.451, 120.760],
  ["M9", 167.451, 122.760],
  ["M9", 167.451, 124.760],
  ["M9", 167.451, 158.760],
  ["M9", 167.451, 160.760],
  ["M9", 167.451, 162.760],
  ["M9", 167.451, 164.760],
  ["M9", 167.451, 166.760],
  ["M9", 167.451, 168.760],
  ["M9", 167.451, 170.760],
  ["M9", 167.451, 172.760],
  ["M9", 167.451, 174.760],
  ["M9", 167.451, 208.760],
  ["M9", 167.451, 210.760],
  ["M9", 167.451, 212.760],
  ["M9", 167.451, 214.760],
  ["M9", 167.451, 216.760],
  ["M9", 167.451, 218.760],
  ["M9", 167.451, 220.760],
  ["M9", 167.451, 222.760],
  ["M9", 167.451, 224.760],
  ["M9", 167.451, 258.760],
  ["M9", 167.451, 260.760],
  ["M9", 167.451, 262.760],
  ["M9", 167.451, 264.760],
  ["M9", 167.451, 266.760],
  ["M9", 167.451, 268.760],
  ["M9", 167.451, 270.760],
  ["M9", 167.451, 272.760],
  ["M9", 167.451, 274.760],
  ["M9", 217.451, 8.760],
  ["M9", 217.451, 10.760],
  ["M9", 217.451, 12.760],
  ["M9", 217.451, 14.760],
  ["M9", 217.451, 16.760],
  ["M9", 217.451, 18.760],
  ["M9", 217.451, 20.760],
  ["M9", 217.451, 22.760],
  ["M9", 217.451, 24.760],
  ["M9", 217.451, 58.760],
  ["M9", 217.451, 60.760],
  ["M9", 217.451, 62.760],
  ["M9", 217.451, 64.760],
  ["M9", 217.451, 66.760],
  ["M9", 217.451, 68.760],
  ["M9", 217.451, 70.760],
  ["M9", 217.451, 72.760],
  ["M9", 217.451, 74.760],
  ["M9", 217.451, 108.760],
  ["M9", 217.451, 110.760],
  ["M9", 217.451, 112.760],
  ["M9", 217.451, 114.760],
  ["M9", 217.451, 116.760],
  ["M9", 217.451, 118.760],
  ["M9", 217.451, 120.760],
  ["M9", 217.451, 122.760],
  ["M9", 217.451, 124.760],
  ["M9", 217.451, 158.760],
  ["M9", 217.451, 160.760],
  ["M9", 217.451, 162.760],
  ["M9", 217.451, 164.760],
  ["M9", 217.451, 166.760],
  ["M9", 217.451, 168.760],
  ["M9", 217.451, 170.760],
  ["M9", 217.451, 172.760],
  ["M9", 217.451, 174.760],
  ["M9", 217.451, 208.760],
  ["M9", 217.451, 210.760],
  ["M9", 217.451, 212.760],
  ["M9", 217.451, 214.760],
  ["M9", 217.451, 216.760],
  ["M9", 217.451, 218.760],
  ["M9", 217.451, 220.760],
  ["M9", 217.451, 222.760],
  ["M9", 217.451, 224.760],
  ["M9", 217.451, 258.760],
  ["M9", 217.451, 260.760],
  ["M9", 217.451, 262.760],
  ["M9", 217.451, 264.760],
  ["M9", 217.451, 266.760],
  ["M9", 217.451, 268.760],
  ["M9", 217.451, 270.760],
  ["M9", 217.451, 272.760],
  ["M9", 217.451, 274.760],
  ["M9", 267.451, 8.760],
  ["M9", 267.451, 10.760],
  ["M9", 267.451, 12.760],
  ["M9", 267.451, 14.760],
  ["M9", 267.451, 16.760],
  ["M9", 267.451, 18.760],
  ["M9", 267.451, 20.760],
  ["M9", 267.451, 22.760],
  ["M9", 267.451, 24.760],
  ["M9", 267.451, 58.760],
  ["M9", 267.451, 60.760],
  ["M9", 267.451, 62.760],
  ["M9", 267.451, 64.760],
  ["M9", 267.451, 66.760],
  ["M9", 267.451, 68.760],
  ["M9", 267.451, 70.760],
  ["M9", 267.451, 72.760],
  ["M9", 267.451, 74.760],
  ["M9", 267.451, 108.760],
  ["M9", 267.451, 110.760],
  ["M9", 267.451, 112.760],
  ["M9", 267.451, 114.760],
  ["M9", 267.451, 116.760],
  ["M9", 267.451, 118.760],
  ["M9", 267.451, 120.760],
  ["M9", 267.451, 122.760],
  ["M9", 267.451, 124.760],
  ["M9", 267.451, 158.760],
  ["M9", 267.451, 160.760],
  ["M9", 267.451, 162.760],
  ["M9", 267.451, 164.760],
  ["M9", 267.451, 166.760],
  ["M9", 267.451, 168.760],
  ["M9", 267.451, 170.760],
  ["M9", 267.451, 172.760],
  ["M9", 267.451, 174.760],
  ["M9", 267.451, 208.760],
  ["M9", 267.451, 210.760],
  ["M9", 267.451, 212.760],
  ["M9", 267.451, 214.760],
  ["M9", 267.451, 216.760],
  ["M9", 267.451, 218.760],
  ["M9", 267.451, 220.760],
  ["M9", 267.451, 222.760],
  ["M9", 267.451, 224.760],
  ["M9", 267.451, 258.760],
  ["M9", 267.451, 260.760],
  ["M9", 267.451, 262.760],
  ["M9", 267.451, 264.760],
  ["M9", 267.451, 266.760],
  ["M9", 267.451, 268.760],
  ["M9", 267.451, 270.760],
  ["M9", 267.451, 272.760],
  ["M9", 267.451, 274.760],
  ["M9", 317.451, 8.760],
  ["M9", 317.451, 10.760],
  ["M9", 317.451, 12.760],
  ["M9", 317.451, 14.760],
  ["M9", 317.451, 16.760],
  ["M9", 317.451, 18.760],
  ["M9", 317.451, 20.760],
  ["M9", 317.451, 22.760],
  ["M9", 317.451, 24.760],
  ["M9", 317.451, 58.760],
  ["M9", 317.451, 60.760],
  ["M9", 317.451, 62.760],
  ["M9", 317.451, 64.760],
  ["M9", 317.451, 66.760],
  ["M9", 317.451, 68.760],
  ["M9", 317.451, 70.760],
  ["M9", 317.451, 72.760],
  ["M9", 317.451, 74.760],
  ["M9", 317.451, 108.760],
  ["M9", 317.451, 110.760],
  ["M9", 317.451, 112.760],
  ["M9", 317.451, 114.760],
  ["M9", 317.451, 116.760],
  ["M9", 317.451, 118.760],
  ["M9", 317.451, 120.760],
  ["M9", 317.451, 122.760],
  ["M9", 317.451, 124.760],
  ["M9", 317.451, 158.760],
  ["M9", 317.451, 160.760],
  ["M9", 317.451, 162.760],
  ["M9", 317.451, 164.760],
  ["M9", 317.451, 166.760],
  ["M9", 317.451, 168.760],
  ["M9", 317.451, 170.760],
  ["M9", 317.451, 172.760],
  ["M9", 317.451, 174.760],
  ["M9", 317.451, 208.760],
  ["M9", 317.451, 210.760],
  ["M9", 317.451, 212.760],
  ["M9", 317.451, 214.760],
  ["M9", 317.451, 216.760],
  ["M9", 317.451, 218.760],
  ["M9", 317.451, 220.760],
  ["M9", 317.451, 222.760],
  ["M9", 317.451, 224.760],
  ["M9", 317.451, 258.760],
  ["M9", 317.451, 260.760],
  ["M9", 317.451, 262.760],
  ["M9", 317.451, 264.760],
  ["M9", 317.451, 266.760],
  ["M9", 317.451, 268.760],
  ["M9", 317.451, 270.760],
  ["M9", 317.451, 272.760],
  ["M9", 317.451, 274.760],
  ["M9", 367.451, 8.760],
  ["M9", 367.451, 10.760],
  ["M9", 367.451, 12.760],
  ["M9", 367.451, 14.760],
  ["M9", 367.451, 16.760],
  ["M9", 367.451, 18.760],
  ["M9", 367.451, 20.760],
  ["M9", 367.451, 22.760],
  ["M9", 367.451, 24.760],
  ["M9", 367.451, 58.760],
  ["M9", 367.451, 60.760],
  ["M9", 367.451, 62.760],
  ["M9", 367.451, 64.760],
  ["M9", 367.451, 66.760],
  ["M9", 367.451, 68.760],
  ["M9", 367.451, 70.760],
  ["M9", 367.451, 72.760],
  ["M9", 367.451, 74.760],
  ["M9", 367.451, 108.760],
  ["M9", 367.451, 110.760],
  ["M9", 367.451, 112.760],
  ["M9", 367.451, 114.760],
  ["M9", 367.451, 116.760],
  ["M9", 367.451, 118.760],
  ["M9", 367.451, 120.760],
  ["M9", 367.451, 122.760],
  ["M9", 367.451, 124.760],
  ["M9", 367.451, 158.760],
  ["M9", 367.451, 160.760],
  ["M9", 367.451, 162.760],
  ["M9", 367.451, 164.760],
  ["M9", 367.451, 166.760],
  ["M9", 367.451, 168.760],
  ["M9", 367.451, 170.760],
  ["M9", 367.451, 172.760],
  ["M9", 367.451, 174.760],
  ["M9", 367.451, 208.760],
  ["M9", 367.451, 210.760],
  ["M9", 367.451, 212.760],
  ["M9", 367.451, 214.760],
  ["M9", 367.451, 216.760],
  ["M9", 367.451, 218.760],
  ["M9", 367.451, 220.760],
  ["M9", 367.451, 222.760],
  ["M9", 367.451, 224.760],
  ["M9", 367.451, 258.760],
  ["M9", 367.451, 260.760],
  ["M9", 367.451, 262.760],
  ["M9", 367.451, 264.760],
  ["M9", 367.451, 266.760],
  ["M9", 367.451, 268.760],
  ["M9", 367.451, 270.760],
  ["M9", 367.451, 272.760],
  ["M9", 367.451, 274.760],
  ["M9", 417.451, 8.760],
  ["M9", 417.451, 10.760],
  ["M9", 417.451, 12.760],
  ["M9", 417.451, 14.760],
  ["M9", 417.451, 16.760],
  ["M9", 417.451, 18.760],
  ["M9", 417.451, 20.760],
  ["M9", 417.451, 22.760],
  ["M9", 417.451, 24.760],
  ["M9", 417.451, 58.760],
  ["M9", 417.451, 60.760],
  ["M9", 417.451, 62.760],
  ["M9", 417.451, 64.760],
  ["M9", 417.451, 66.760],
  ["M9", 417.451, 68.760],
  ["M9", 417.451, 70.760],
  ["M9", 417.451, 72.760],
  ["M9", 417.451, 74.760],
  ["M9", 417.451, 108.760],
  ["M9", 417.451, 110.760],
  ["M9", 417.451, 112.760],
  ["M9", 417.451, 114.760],
  ["M9", 417.451, 116.760],
  ["M9", 417.451, 118.760],
  ["M9", 417.451, 120.760],
  ["M9", 417.451, 122.760],
  ["M9", 417.451, 124.760],
  ["M9", 417.451, 158.760],
  ["M9", 417.451, 160.760],
  ["M9", 417.451, 162.760],
  ["M9", 417.451, 164.760],
  ["M9", 417.451, 166.760],
  ["M9", 417.451, 168.760],
  ["M9", 417.451, 170.760],
  ["M9", 417.451, 172.760],
  ["M9", 417.451, 174.760],
  ["M9", 417.451, 208.760],
  ["M9", 417.451, 210.760],
  ["M9", 417.451, 212.760],
  ["M9", 417.451, 214.760],
  ["M9", 417.451, 216.760],
  ["M9", 417.451, 218.760],
  ["M9", 417.451, 220.760],
  ["M9", 417.451, 222.760],
  ["M9", 417.451, 224.760],
  ["M9", 417.451, 258.760],
  ["M9", 417.451, 260.760],
  ["M9", 417.451, 262.760],
  ["M9", 417.451, 264.760],
  ["M9", 417.451, 266.760],
  ["M9", 417.451, 268.760],
  ["M9", 417.451, 270.760],
  ["M9", 417.451, 272.760],
  ["M9", 417.451, 274.760],
  ["M9", 467.451, 8.760],
  ["M9", 467.451, 10.760],
  ["M9", 467.451, 12.760],
  ["M9", 467.451, 14.760],
  ["M9", 467.451, 16.760],
  ["M9", 467.451, 18.760],
  ["M9", 467.451, 20.760],
  ["M9", 467.451, 22.760],
  ["M9", 467.451, 24.760],
  ["M9", 467.451, 58.760],
  ["M9", 467.451, 60.760],
  ["M9", 467.451, 62.760],
  ["M9", 467.451, 64.760],
  ["M9", 467.451, 66.760],
  ["M9", 467.451, 68.760],
  ["M9", 467.451, 70.760],
  ["M9", 467.451, 72.760],
  ["M9", 467.451, 74.760],
  ["M9", 467.451, 108.760],
  ["M9", 467.451, 110.760],
  ["M9", 467.451, 112.760],
  ["M9", 467.451, 114.760],
  ["M9", 467.451, 116.760],
  ["M9", 467.451, 118.760],
  ["M9", 467.451, 120.760],
  ["M9", 467.451, 122.760],
  ["M9", 467.451, 124.760],
  ["M9", 467.451, 158.760],
  ["M9", 467.451, 160.760],
  ["M9", 467.451, 162.760],
  ["M9", 467.451, 164.760],
  ["M9", 467.451, 166.760],
  ["M9", 467.451, 168.760],
  ["M9", 467.451, 170.760],
  ["M9", 467.451, 172.760],
  ["M9", 467.451, 174.760],
  ["M9", 467.451, 208.760],
  ["M9", 467.451, 210.760],
  ["M9", 467.451, 212.760],
  ["M9", 467.451, 214.760],
  ["M9", 467.451, 216.760],
  ["M9", 467.451, 218.760],
  ["M9", 467.451, 220.760],
  ["M9", 467.451, 222.760],
  ["M9", 467.451, 224.760],
  ["M9", 467.451, 258.760],
  ["M9", 467.451, 260.760],
  ["M9", 467.451, 262.760],
  ["M9", 467.451, 264.760],
  ["M9", 467.451, 266.760],
  ["M9", 467.451, 268.760],
  ["M9", 467.451, 270.760],
  ["M9", 467.451, 272.760],
  ["M9", 467.451, 274.760],
  ["M9", 517.451, 8.760],
  ["M9", 517.451, 10.760],
  ["M9", 517.451, 12.760],
  ["M9", 517.451, 14.760],
  ["M9", 517.451, 16.760],
  ["M9", 517.451, 18.760],
  ["M9", 517.451, 20.760],
  ["M9", 517.451, 22.760],
  ["M9", 517.451, 24.760],
  ["M9", 517.451, 58.760],
  ["M9", 517.451, 60.760],
  ["M9", 517.451, 62.760],
  ["M9", 517.451, 64.760],
  ["M9", 517.451, 66.760],
  ["M9", 517.451, 68.760],
  ["M9", 517.451, 70.760],
  ["M9", 517.451, 72.760],
  ["M9", 517.451, 74.760],
  ["M9", 517.451, 108.760],
  ["M9", 517.451, 110.760],
  ["M9", 517.451, 112.760],
  ["M9", 517.451, 114.760],
  ["M9", 517.451, 116.760],
  ["M9", 517.451, 118.760],
  ["M9", 517.451, 120.760],
  ["M9", 517.451, 122.760],
  ["M9", 517.451, 124.760],
  ["M9", 517.451, 158.760],
  ["M9", 517.451, 160.760],
  ["M9", 517.451, 162.760],
  ["M9", 517.451, 164.760],
  ["M9", 517.451, 166.760],
  ["M9", 517.451, 168.760],
  ["M9", 517.451, 170.760],
  ["M9", 517.451, 172.760],
  ["M9", 517.451, 174.760],
  ["M9", 517.451, 208.760],
  ["M9", 517.451, 210.760],
  ["M9", 517.451, 212.760],
  ["M9", 517.451, 214.760],
  ["M9", 517.451, 216.760],
  ["M9", 517.451, 218.760],
  ["M9", 517.451, 220.760],
  ["M9", 517.451, 222.760],
  ["M9", 517.451, 224.760],
  ["M9", 517.451, 258.760],
  ["M9", 517.451, 260.760],
  ["M9", 517.451, 262.760],
  ["M9", 517.451, 264.760],
  ["M9", 517.451, 266.760],
  ["M9", 517.451, 268.760],
  ["M9", 517.451, 270.760],
  ["M9", 517.451, 272.760],
  ["M9", 517.451, 274.760],
  ["M9", 567.451, 8.760],
  ["M9", 567.451, 10.760],
  ["M9", 567.451, 12.760],
  ["M9", 567.451, 14.760],
  ["M9", 567.451, 16.760],
  ["M9", 567.451, 18.760],
  ["M9", 567.451, 20.760],
  ["M9", 567.451, 22.760],
  ["M9", 567.451, 24.760],
  ["M9", 567.451, 58.760],
  ["M9", 567.451, 60.760],
  ["M9", 567.451, 62.760],
  ["M9", 567.451, 64.760],
  ["M9", 567.451, 66.760],
  ["M9", 567.451, 68.760],
  ["M9", 567.451, 70.760],
  ["M9", 567.451, 72.760],
  ["M9", 567.451, 74.760],
  ["M9", 567.451, 108.760],
  ["M9", 567.451, 110.760],
  ["M9", 567.451, 112.760],
  ["M9", 567.451, 114.760],
  ["M9", 567.451, 116.760],
  ["M9", 567.451, 118.760],
  ["M9", 567.451, 120.760],
  ["M9", 567.451, 122.760],
  ["M9", 567.451, 124.760],
  ["M9", 567.451, 158.760],
  ["M9", 567.451, 160.760],
  ["M9", 567.451, 162.760],
  ["M9", 567.451, 164.760],
  ["M9", 567.451, 166.760],
  ["M9", 567.451, 168.760],
  ["M9", 567.451, 170.760],
  ["M9", 567.451, 172.760],
  ["M9", 567.451, 174.760],
  ["M9", 567.451, 208.760],
  ["M9", 567.451, 210.760],
  ["M9", 567.451, 212.760],
  ["M9", 567.451, 214.760],
  ["M9", 567.451, 216.760],
  ["M9", 567.451, 218.760],
  ["M9", 567.451, 220.760],
  ["M9", 567.451, 222.760],
  ["M9", 567.451, 224.760],
  ["M9", 567.451, 258.760],
  ["M9", 567.451, 260.760],
  ["M9", 567.451, 262.760],
  ["M9", 567.451, 264.760],
  ["M9", 567.451, 266.760],
  ["M9", 567.451, 268.760],
  ["M9", 567.451, 270.760],
  ["M9", 567.451, 272.760],
  ["M9", 567.451, 274.760],
  ["M9", 617.451, 8.760],
  ["M9", 617.451, 10.760],
  ["M9", 617.451, 12.760],
  ["M9", 617.451, 14.760],
  ["M9", 617.451, 16.760],
  ["M9", 617.451, 18.760],
  ["M9", 617.451, 20.760],
  ["M9", 617.451, 22.760],
  ["M9", 617.451, 24.760],
  ["M9", 617.451, 58.760],
  ["M9", 617.451, 60.760],
  ["M9", 617.451, 62.760],
  ["M9", 617.451, 64.760],
  ["M9", 617.451, 66.760],
  ["M9", 617.451, 68.760],
  ["M9", 617.451, 70.760],
  ["M9", 617.451, 72.760],
  ["M9", 617.451, 74.760],
  ["M9", 617.451, 108.760],
  ["M9", 617.451, 110.760],
  ["M9", 617.451, 112.760],
  ["M9", 617.451, 114.760],
  ["M9", 617.451, 116.760],
  ["M9", 617.451, 118.760],
  ["M9", 617.451, 120.760],
  ["M9", 617.451, 122.760],
  ["M9", 617.451, 124.760],
  ["M9", 617.451, 158.760],
  ["M9", 617.451, 160.760],
  ["M9", 617.451, 162.760],
  ["M9", 617.451, 164.760],
  ["M9", 617.451, 166.760],
  ["M9", 617.451, 168.760],
  ["M9", 617.451, 170.760],
  ["M9", 617.451, 172.760],
  ["M9", 617.451, 174.760],
  ["M9", 617.451, 208.760],
  ["M9", 617.451, 210.760],
  ["M9", 617.451, 212.760],
  ["M9", 617.451, 214.760],
  ["M9", 617.451, 216.760],
  ["M9", 617.451, 218.760],
  ["M9", 617.451, 220.760],
  ["M9", 617.451, 222.760],
  ["M9", 617.451, 224.760],
  ["M9", 617.451, 258.760],
  ["M9", 617.451, 260.760],
  ["M9", 617.451, 262.760],
  ["M9", 617.451, 264.760],
  ["M9", 617.451, 266.760],
  ["M9", 617.451, 268.760],
  ["M9", 617.451, 270.760],
  ["M9", 617.451, 272.760],
  ["M9", 617.451, 274.760],
  ["M9", 667.451, 8.760],
  ["M9", 667.451, 10.760],
  ["M9", 667.451, 12.760],
  ["M9", 667.451, 14.760],
  ["M9", 667.451, 16.760],
  ["M9", 667.451, 18.760],
  ["M9", 667.451, 20.760],
  ["M9", 667.451, 22.760],
  ["M9", 667.451, 24.760],
  ["M9", 667.451, 58.760],
  ["M9", 667.451, 60.760],
  ["M9", 667.451, 62.760],
  ["M9", 667.451, 64.760],
  ["M9", 667.451, 66.760],
  ["M9", 667.451, 68.760],
  ["M9", 667.451, 70.760],
  ["M9", 667.451, 72.760],
  ["M9", 667.451, 74.760],
  ["M9", 667.451, 108.760],
  ["M9", 667.451, 110.760],
  ["M9", 667.451, 112.760],
  ["M9", 667.451, 114.760],
  ["M9", 667.451, 116.760],
  ["M9", 667.451, 118.760],
  ["M9", 667.451, 120.760],
  ["M9", 667.451, 122.760],
  ["M9", 667.451, 124.760],
  ["M9", 667.451, 158.760],
  ["M9", 667.451, 160.760],
  ["M9", 667.451, 162.760],
  ["M9", 667.451, 164.760],
  ["M9", 667.451, 166.760],
  ["M9", 667.451, 168.760],
  ["M9", 667.451, 170.760],
  ["M9", 667.451, 172.760],
  ["M9", 667.451, 174.760],
  ["M9", 667.451, 208.760],
  ["M9", 667.451, 210.760],
  ["M9", 667.451, 212.760],
  ["M9", 667.451, 214.760],
  ["M9", 667.451, 216.760],
  ["M9", 667.451, 218.760],
  ["M9", 667.451, 220.760],
  ["M9", 667.451, 222.760],
  ["M9", 667.451, 224.760],
  ["M9", 667.451, 258.760],
  ["M9", 667.451, 260.760],
  ["M9", 667.451, 262.760],
  ["M9", 667.451, 264.760],
  ["M9", 667.451, 266.760],
  ["M9", 667.451, 268.760],
  ["M9", 667.451, 270.760],
  ["M9", 667.451, 272.760],
  ["M9", 667.451, 274.760],
]
# end of supply bumps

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
