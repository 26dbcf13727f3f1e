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
reason = "each link reset pin goes straight to its partition's rx_rst_n and reaches no top register. The partition synchronizes it in its rx_clk and core_clk domains, and its own run checks those crossings"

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
# (70 on VDD, 84 on VSS, each as points 2 um apart on
# the M9 strap under its 16 um pad)
sources.VDD = [
  ["M9", 34.773, 34.640],
  ["M9", 34.773, 36.640],
  ["M9", 34.773, 38.640],
  ["M9", 34.773, 40.640],
  ["M9", 34.773, 42.640],
  ["M9", 34.773, 44.640],
  ["M9", 34.773, 46.640],
  ["M9", 34.773, 48.640],
  ["M9", 34.773, 50.640],
  ["M9", 34.773, 84.640],
  ["M9", 34.773, 86.640],
  ["M9", 34.773, 88.640],
  ["M9", 34.773, 90.640],
  ["M9", 34.773, 92.640],
  ["M9", 34.773, 94.640],
  ["M9", 34.773, 96.640],
  ["M9", 34.773, 98.640],
  ["M9", 34.773, 100.640],
  ["M9", 34.773, 134.640],
  ["M9", 34.773, 136.640],
  ["M9", 34.773, 138.640],
  ["M9", 34.773, 140.640],
  ["M9", 34.773, 142.640],
  ["M9", 34.773, 144.640],
  ["M9", 34.773, 146.640],
  ["M9", 34.773, 148.640],
  ["M9", 34.773, 150.640],
  ["M9", 34.773, 184.640],
  ["M9", 34.773, 186.640],
  ["M9", 34.773, 188.640],
  ["M9", 34.773, 190.640],
  ["M9", 34.773, 192.640],
  ["M9", 34.773, 194.640],
  ["M9", 34.773, 196.640],
  ["M9", 34.773, 198.640],
  ["M9", 34.773, 200.640],
  ["M9", 34.773, 234.640],
  ["M9", 34.773, 236.640],
  ["M9", 34.773, 238.640],
  ["M9", 34.773, 240.640],
  ["M9", 34.773, 242.640],
  ["M9", 34.773, 244.640],
  ["M9", 34.773, 246.640],
  ["M9", 34.773, 248.640],
  ["M9", 34.773, 250.640],
  ["M9", 84.773, 34.640],
  ["M9", 84.773, 36.640],
  ["M9", 84.773, 38.640],
  ["M9", 84.773, 40.640],
  ["M9", 84.773, 42.640],
  ["M9", 84.773, 44.640],
  ["M9", 84.773, 46.640],
  ["M9", 84.773, 48.640],
  ["M9", 84.773, 50.640],
  ["M9", 84.773, 84.640],
  ["M9", 84.773, 86.640],
  ["M9", 84.773, 88.640],
  ["M9", 84.773, 90.640],
  ["M9", 84.773, 92.640],
  ["M9", 84.773, 94.640],
  ["M9", 84.773, 96.640],
  ["M9", 84.773, 98.640],
  ["M9", 84.773, 100.640],
  ["M9", 84.773, 134.640],
  ["M9", 84.773, 136.640],
  ["M9", 84.773, 138.640],
  ["M9", 84.773, 140.640],
  ["M9", 84.773, 142.640],
  ["M9", 84.773, 144.640],
  ["M9", 84.773, 146.640],
  ["M9", 84.773, 148.640],
  ["M9", 84.773, 150.640],
  ["M9", 84.773, 184.640],
  ["M9", 84.773, 186.640],
  ["M9", 84.773, 188.640],
  ["M9", 84.773, 190.640],
  ["M9", 84.773, 192.640],
  ["M9", 84.773, 194.640],
  ["M9", 84.773, 196.640],
  ["M9", 84.773, 198.640],
  ["M9", 84.773, 200.640],
  ["M9", 84.773, 234.640],
  ["M9", 84.773, 236.640],
  ["M9", 84.773, 238.640],
  ["M9", 84.773, 240.640],
  ["M9", 84.773, 242.640],
  ["M9", 84.773, 244.640],
  ["M9", 84.773, 246.640],
  ["M9", 84.773, 248.640],
  ["M9", 84.773, 250.640],
  ["M9", 134.773, 34.640],
  ["M9", 134.773, 36.640],
  ["M9", 134.773, 38.640],
  ["M9", 134.773, 40.640],
  ["M9", 134.773, 42.640],
  ["M9", 134.773, 44.640],
  ["M9", 134.773, 46.640],
  ["M9", 134.773, 48.640],
  ["M9", 134.773, 50.640],
  ["M9", 134.773, 84.640],
  ["M9", 134.773, 86.640],
  ["M9", 134.773, 88.640],
  ["M9", 134.773, 90.640],
  ["M9", 134.773, 92.640],
  ["M9", 134.773, 94.640],
  ["M9", 134.773, 96.640],
  ["M9", 134.773, 98.640],
  ["M9", 134.773, 100.640],
  ["M9", 134.773, 134.640],
  ["M9", 134.773, 136.640],
  ["M9", 134.773, 138.640],
  ["M9", 134.773, 140.640],
  ["M9", 134.773, 142.640],
  ["M9", 134.773, 144.640],
  ["M9", 134.773, 146.640],
  ["M9", 134.773, 148.640],
  ["M9", 134.773, 150.640],
  ["M9", 134.773, 184.640],
  ["M9", 134.773, 186.640],
  ["M9", 134.773, 188.640],
  ["M9", 134.773, 190.640],
  ["M9", 134.773, 192.640],
  ["M9", 134.773, 194.640],
  ["M9", 134.773, 196.640],
  ["M9", 134.773, 198.640],
  ["M9", 134.773, 200.640],
  ["M9", 134.773, 234.640],
  ["M9", 134.773, 236.640],
  ["M9", 134.773, 238.640],
  ["M9", 134.773, 240.640],
  ["M9", 134.773, 242.640],
  ["M9", 134.773, 244.640],
  ["M9", 134.773, 246.640],
  ["M9", 134.773, 248.640],
  ["M9", 134.773, 250.640],
  ["M9", 184.773, 34.640],
  ["M9", 184.773, 36.640],
  ["M9", 184.773, 38.640],
  ["M9", 184.773, 40.640],
  ["M9", 184.773, 42.640],
  ["M9", 184.773, 44.640],
  ["M9", 184.773, 46.640],
  ["M9", 184.773, 48.640],
  ["M9", 184.773, 50.640],
  ["M9", 184.773, 84.640],
  ["M9", 184.773, 86.640],
  ["M9", 184.773, 88.640],
  ["M9", 184.773, 90.640],
  ["M9", 184.773, 92.640],
  ["M9", 184.773, 94.640],
  ["M9", 184.773, 96.640],
  ["M9", 184.773, 98.640],
  ["M9", 184.773, 100.640],
  ["M9", 184.773, 134.640],
  ["M9", 184.773, 136.640],
  ["M9", 184.773, 138.640],
  ["M9", 184.773, 140.640],
  ["M9", 184.773, 142.640],
  ["M9", 184.773, 144.640],
  ["M9", 184.773, 146.640],
  ["M9", 184.773, 148.640],
  ["M9", 184.773, 150.640],
  ["M9", 184.773, 184.640],
  ["M9", 184.773, 186.640],
  ["M9", 184.773, 188.640],
  ["M9", 184.773, 190.640],
  ["M9", 184.773, 192.640],
  ["M9", 184.773, 194.640],
  ["M9", 184.773, 196.640],
  ["M9", 184.773, 198.640],
  ["M9", 184.773, 200.640],
  ["M9", 184.773, 234.640],
  ["M9", 184.773, 236.640],
  ["M9", 184.773, 238.640],
  ["M9", 184.773, 240.640],
  ["M9", 184.773, 242.640],
  ["M9", 184.773, 244.640],
  ["M9", 184.773, 246.640],
  ["M9", 184.773, 248.640],
  ["M9", 184.773, 250.640],
  ["M9", 234.773, 34.640],
  ["M9", 234.773, 36.640],
  ["M9", 234.773, 38.640],
  ["M9", 234.773, 40.640],
  ["M9", 234.773, 42.640],
  ["M9", 234.773, 44.640],
  ["M9", 234.773, 46.640],
  ["M9", 234.773, 48.640],
  ["M9", 234.773, 50.640],
  ["M9", 234.773, 84.640],
  ["M9", 234.773, 86.640],
  ["M9", 234.773, 88.640],
  ["M9", 234.773, 90.640],
  ["M9", 234.773, 92.640],
  ["M9", 234.773, 94.640],
  ["M9", 234.773, 96.640],
  ["M9", 234.773, 98.640],
  ["M9", 234.773, 100.640],
  ["M9", 234.773, 134.640],
  ["M9", 234.773, 136.640],
  ["M9", 234.773, 138.640],
  ["M9", 234.773, 140.640],
  ["M9", 234.773, 142.640],
  ["M9", 234.773, 144.640],
  ["M9", 234.773, 146.640],
  ["M9", 234.773, 148.640],
  ["M9", 234.773, 150.640],
  ["M9", 234.773, 184.640],
  ["M9", 234.773, 186.640],
  ["M9", 234.773, 188.640],
  ["M9", 234.773, 190.640],
  ["M9", 234.773, 192.640],
  ["M9", 234.773, 194.640],
  ["M9", 234.773, 196.640],
  ["M9", 234.773, 198.640],
  ["M9", 234.773, 200.640],
  ["M9", 234.773, 234.640],
  ["M9", 234.773, 236.640],
  ["M9", 234.773, 238.640],
  ["M9", 234.773, 240.640],
  ["M9", 234.773, 242.640],
  ["M9", 234.773, 244.640],
  ["M9", 234.773, 246.640],
  ["M9", 234.773, 248.640],
  ["M9", 234.773, 250.640],
  ["M9", 284.773, 34.640],
  ["M9", 284.773, 36.640],
  ["M9", 284.773, 38.640],
  ["M9", 284.773, 40.640],
  ["M9", 284.773, 42.640],
  ["M9", 284.773, 44.640],
  ["M9", 284.773, 46.640],
  ["M9", 284.773, 48.640],
  ["M9", 284.773, 50.640],
  ["M9", 284.773, 84.640],
  ["M9", 284.773, 86.640],
  ["M9", 284.773, 88.640],
  ["M9", 284.773, 90.640],
  ["M9", 284.773, 92.640],
  ["M9", 284.773, 94.640],
  ["M9", 284.773, 96.640],
  ["M9", 284.773, 98.640],
  ["M9", 284.773, 100.640],
  ["M9", 284.773, 134.640],
  ["M9", 284.773, 136.640],
  ["M9", 284.773, 138.640],
  ["M9", 284.773, 140.640],
  ["M9", 284.773, 142.640],
  ["M9", 284.773, 144.640],
  ["M9", 284.773, 146.640],
  ["M9", 284.773, 148.640],
  ["M9", 284.773, 150.640],
  ["M9", 284.773, 184.640],
  ["M9", 284.773, 186.640],
  ["M9", 284.773, 188.640],
  ["M9", 284.773, 190.640],
  ["M9", 284.773, 192.640],
  ["M9", 284.773, 194.640],
  ["M9", 284.773, 196.640],
  ["M9", 284.773, 198.640],
  ["M9", 284.773, 200.640],
  ["M9", 284.773, 234.640],
  ["M9", 284.773, 236.640],
  ["M9", 284.773, 238.640],
  ["M9", 284.773, 240.640],
  ["M9", 284.773, 242.640],
  ["M9", 284.773, 244.640],
  ["M9", 284.773, 246.640],
  ["M9", 284.773, 248.640],
  ["M9", 284.773, 250.640],
  ["M9", 334.773, 34.640],
  ["M9", 334.773, 36.640],
  ["M9", 334.773, 38.640],
  ["M9", 334.773, 40.640],
  ["M9", 334.773, 42.640],
  ["M9", 334.773, 44.640],
  ["M9", 334.773, 46.640],
  ["M9", 334.773, 48.640],
  ["M9", 334.773, 50.640],
  ["M9", 334.773, 84.640],
  ["M9", 334.773, 86.640],
  ["M9", 334.773, 88.640],
  ["M9", 334.773, 90.640],
  ["M9", 334.773, 92.640],
  ["M9", 334.773, 94.640],
  ["M9", 334.773, 96.640],
  ["M9", 334.773, 98.640],
  ["M9", 334.773, 100.640],
  ["M9", 334.773, 134.640],
  ["M9", 334.773, 136.640],
  ["M9", 334.773, 138.640],
  ["M9", 334.773, 140.640],
  ["M9", 334.773, 142.640],
  ["M9", 334.773, 144.640],
  ["M9", 334.773, 146.640],
  ["M9", 334.773, 148.640],
  ["M9", 334.773, 150.640],
  ["M9", 334.773, 184.640],
  ["M9", 334.773, 186.640],
  ["M9", 334.773, 188.640],
  ["M9", 334.773, 190.640],
  ["M9", 334.773, 192.640],
  ["M9", 334.773, 194.640],
  ["M9", 334.773, 196.640],
  ["M9", 334.773, 198.640],
  ["M9", 334.773, 200.640],
  ["M9", 334.773, 234.640],
  ["M9", 334.773, 236.640],
  ["M9", 334.773, 238.640],
  ["M9", 334.773, 240.640],
  ["M9", 334.773, 242.640],
  ["M9", 334.773, 244.640],
  ["M9", 334.773, 246.640],
  ["M9", 334.773, 248.640],
  ["M9", 334.773, 250.640],
  ["M9", 384.773, 34.640],
  ["M9", 384.773, 36.640],
  ["M9", 384.773, 38.640],
  ["M9", 384.773, 40.640],
  ["M9", 384.773, 42.640],
  ["M9", 384.773, 44.640],
  ["M9", 384.773, 46.640],
  ["M9", 384.773, 48.640],
  ["M9", 384.773, 50.640],
  ["M9", 384.773, 84.640],
  ["M9", 384.773, 86.640],
  ["M9", 384.773, 88.640],
  ["M9", 384.773, 90.640],
  ["M9", 384.773, 92.640],
  ["M9", 384.773, 94.640],
  ["M9", 384.773, 96.640],
  ["M9", 384.773, 98.640],
  ["M9", 384.773, 100.640],
  ["M9", 384.773, 134.640],
  ["M9", 384.773, 136.640],
  ["M9", 384.773, 138.640],
  ["M9", 384.773, 140.640],
  ["M9", 384.773, 142.640],
  ["M9", 384.773, 144.640],
  ["M9", 384.773, 146.640],
  ["M9", 384.773, 148.640],
  ["M9", 384.773, 150.640],
  ["M9", 384.773, 184.640],
  ["M9", 384.773, 186.640],
  ["M9", 384.773, 188.640],
  ["M9", 384.773, 190.640],
  ["M9", 384.773, 192.640],
  ["M9", 384.773, 194.640],
  ["M9", 384.773, 196.640],
  ["M9", 384.773, 198.640],
  ["M9", 384.773, 200.640],
  ["M9", 384.773, 234.640],
  ["M9", 384.773, 236.640],
  ["M9", 384.773, 238.640],
  ["M9", 384.773, 240.640],
  ["M9", 384.773, 242.640],
  ["M9", 384.773, 244.640],
  ["M9", 384.773, 246.640],
  ["M9", 384.773, 248.640],
  ["M9", 384.773, 250.640],
  ["M9", 434.773, 34.640],
  ["M9", 434.773, 36.640],
  ["M9", 434.773, 38.640],
  ["M9", 434.773, 40.640],
  ["M9", 434.773, 42.640],
  ["M9", 434.773, 44.640],
  ["M9", 434.773, 46.640],
  ["M9", 434.773, 48.640],
  ["M9", 434.773, 50.640],
  ["M9", 434.773, 84.640],
  ["M9", 434.773, 86.640],
  ["M9", 434.773, 88.640],
  ["M9", 434.773, 90.640],
  ["M9", 434.773, 92.640],
  ["M9", 434.773, 94.640],
  ["M9", 434.773, 96.640],
  ["M9", 434.773, 98.640],
  ["M9", 434.773, 100.640],
  ["M9", 434.773, 134.640],
  ["M9", 434.773, 136.640],
  ["M9", 434.773, 138.640],
  ["M9", 434.773, 140.640],
  ["M9", 434.773, 142.640],
  ["M9", 434.773, 144.640],
  ["M9", 434.773, 146.640],
  ["M9", 434.773, 148.640],
  ["M9", 434.773, 150.640],
  ["M9", 434.773, 184.640],
  ["M9", 434.773, 186.640],
  ["M9", 434.773, 188.640],
  ["M9", 434.773, 190.640],
  ["M9", 434.773, 192.640],
  ["M9", 434.773, 194.640],
  ["M9", 434.773, 196.640],
  ["M9", 434.773, 198.640],
  ["M9", 434.773, 200.640],
  ["M9", 434.773, 234.640],
  ["M9", 434.773, 236.640],
  ["M9", 434.773, 238.640],
  ["M9", 434.773, 240.640],
  ["M9", 434.773, 242.640],
  ["M9", 434.773, 244.640],
  ["M9", 434.773, 246.640],
  ["M9", 434.773, 248.640],
  ["M9", 434.773, 250.640],
  ["M9", 484.773, 34.640],
  ["M9", 484.773, 36.640],
  ["M9", 484.773, 38.640],
  ["M9", 484.773, 40.640],
  ["M9", 484.773, 42.640],
  ["M9", 484.773, 44.640],
  ["M9", 484.773, 46.640],
  ["M9", 484.773, 48.640],
  ["M9", 484.773, 50.640],
  ["M9", 484.773, 84.640],
  ["M9", 484.773, 86.640],
  ["M9", 484.773, 88.640],
  ["M9", 484.773, 90.640],
  ["M9", 484.773, 92.640],
  ["M9", 484.773, 94.640],
  ["M9", 484.773, 96.640],
  ["M9", 484.773, 98.640],
  ["M9", 484.773, 100.640],
  ["M9", 484.773, 134.640],
  ["M9", 484.773, 136.640],
  ["M9", 484.773, 138.640],
  ["M9", 484.773, 140.640],
  ["M9", 484.773, 142.640],
  ["M9", 484.773, 144.640],
  ["M9", 484.773, 146.640],
  ["M9", 484.773, 148.640],
  ["M9", 484.773, 150.640],
  ["M9", 484.773, 184.640],
  ["M9", 484.773, 186.640],
  ["M9", 484.773, 188.640],
  ["M9", 484.773, 190.640],
  ["M9", 484.773, 192.640],
  ["M9", 484.773, 194.640],
  ["M9", 484.773, 196.640],
  ["M9", 484.773, 198.640],
  ["M9", 484.773, 200.640],
  ["M9", 484.773, 234.640],
  ["M9", 484.773, 236.640],
  ["M9", 484.773, 238.640],
  ["M9", 484.773, 240.640],
  ["M9", 484.773, 242.640],
  ["M9", 484.773, 244.640],
  ["M9", 484.773, 246.640],
  ["M9", 484.773, 248.640],
  ["M9", 484.773, 250.640],
  ["M9", 534.773, 34.640],
  ["M9", 534.773, 36.640],
  ["M9", 534.773, 38.640],
  ["M9", 534.773, 40.640],
  ["M9", 534.773, 42.640],
  ["M9", 534.773, 44.640],
  ["M9", 534.773, 46.640],
  ["M9", 534.773, 48.640],
  ["M9", 534.773, 50.640],
  ["M9", 534.773, 84.640],
  ["M9", 534.773, 86.640],
  ["M9", 534.773, 88.640],
  ["M9", 534.773, 90.640],
  ["M9", 534.773, 92.640],
  ["M9", 534.773, 94.640],
  ["M9", 534.773, 96.640],
  ["M9", 534.773, 98.640],
  ["M9", 534.773, 100.640],
  ["M9", 534.773, 134.640],
  ["M9", 534.773, 136.640],
  ["M9", 534.773, 138.640],
  ["M9", 534.773, 140.640],
  ["M9", 534.773, 142.640],
  ["M9", 534.773, 144.640],
  ["M9", 534.773, 146.640],
  ["M9", 534.773, 148.640],
  ["M9", 534.773, 150.640],
  ["M9", 534.773, 184.640],
  ["M9", 534.773, 186.640],
  ["M9", 534.773, 188.640],
  ["M9", 534.773, 190.640],
  ["M9", 534.773, 192.640],
  ["M9", 534.773, 194.640],
  ["M9", 534.773, 196.640],
  ["M9", 534.773, 198.640],
  ["M9", 534.773, 200.640],
  ["M9", 534.773, 234.640],
  ["M9", 534.773, 236.640],
  ["M9", 534.773, 238.640],
  ["M9", 534.773, 240.640],
  ["M9", 534.773, 242.640],
  ["M9", 534.773, 244.640],
  ["M9", 534.773, 246.640],
  ["M9", 534.773, 248.640],
  ["M9", 534.773, 250.640],
  ["M9", 584.773, 34.640],
  ["M9", 584.773, 36.640],
  ["M9", 584.773, 38.640],
  ["M9", 584.773, 40.640],
  ["M9", 584.773, 42.640],
  ["M9", 584.773, 44.640],
  ["M9", 584.773, 46.640],
  ["M9", 584.773, 48.640],
  ["M9", 584.773, 50.640],
  ["M9", 584.773, 84.640],
  ["M9", 584.773, 86.640],
  ["M9", 584.773, 88.640],
  ["M9", 584.773, 90.640],
  ["M9", 584.773, 92.640],
  ["M9", 584.773, 94.640],
  ["M9", 584.773, 96.640],
  ["M9", 584.773, 98.640],
  ["M9", 584.773, 100.640],
  ["M9", 584.773, 134.640],
  ["M9", 584.773, 136.640],
  ["M9", 584.773, 138.640],
  ["M9", 584.773, 140.640],
  ["M9", 584.773, 142.640],
  ["M9", 584.773, 144.640],
  ["M9", 584.773, 146.640],
  ["M9", 584.773, 148.640],
  ["M9", 584.773, 150.640],
  ["M9", 584.773, 184.640],
  ["M9", 584.773, 186.640],
  ["M9", 584.773, 188.640],
  ["M9", 584.773, 190.640],
  ["M9", 584.773, 192.640],
  ["M9", 584.773, 194.640],
  ["M9", 584.773, 196.640],
  ["M9", 584.773, 198.640],
  ["M9", 584.773, 200.640],
  ["M9", 584.773, 234.640],
  ["M9", 584.773, 236.640],
  ["M9", 584.773, 238.640],
  ["M9", 584.773, 240.640],
  ["M9", 584.773, 242.640],
  ["M9", 584.773, 244.640],
  ["M9", 584.773, 246.640],
  ["M9", 584.773, 248.640],
  ["M9", 584.773, 250.640],
  ["M9", 634.773, 34.640],
  ["M9", 634.773, 36.640],
  ["M9", 634.773, 38.640],
  ["M9", 634.773, 40.640],
  ["M9", 634.773, 42.640],
  ["M9", 634.773, 44.640],
  ["M9", 634.773, 46.640],
  ["M9", 634.773, 48.640],
  ["M9", 634.773, 50.640],
  ["M9", 634.773, 84.640],
  ["M9", 634.773, 86.640],
  ["M9", 634.773, 88.640],
  ["M9", 634.773, 90.640],
  ["M9", 634.773, 92.640],
  ["M9", 634.773, 94.640],
  ["M9", 634.773, 96.640],
  ["M9", 634.773, 98.640],
  ["M9", 634.773, 100.640],
  ["M9", 634.773, 134.640],
  ["M9", 634.773, 136.640],
  ["M9", 634.773, 138.640],
  ["M9", 634.773, 140.640],
  ["M9", 634.773, 142.640],
  ["M9", 634.773, 144.640],
  ["M9", 634.773, 146.640],
  ["M9", 634.773, 148.640],
  ["M9", 634.773, 150.640],
  ["M9", 634.773, 184.640],
  ["M9", 634.773, 186.640],
  ["M9", 634.773, 188.640],
  ["M9", 634.773, 190.640],
  ["M9", 634.773, 192.640],
  ["M9", 634.773, 194.640],
  ["M9", 634.773, 196.640],
  ["M9", 634.773, 198.640],
  ["M9", 634.773, 200.640],
  ["M9", 634.773, 234.640],
  ["M9", 634.773, 236.640],
  ["M9", 634.773, 238.640],
  ["M9", 634.773, 240.640],
  ["M9", 634.773, 242.640],
  ["M9", 634.773, 244.640],
  ["M9", 634.773, 246.640],
  ["M9", 634.773, 248.640],
  ["M9", 634.773, 250.640],
  ["M9", 684.773, 34.640],
  ["M9", 684.773, 36.640],
  ["M9", 684.773, 38.640],
  ["M9", 684.773, 40.640],
  ["M9", 684.773, 42.640],
  ["M9", 684.773, 44.640],
  ["M9", 684.773, 46.640],
  ["M9", 684.773, 48.640],
  ["M9", 684.773, 50.640],
  ["M9", 684.773, 84.640],
  ["M9", 684.773, 86.640],
  ["M9", 684.773, 88.640],
  ["M9", 684.773, 90.640],
  ["M9", 684.773, 92.640],
  ["M9", 684.773, 94.640],
  ["M9", 684.773, 96.640],
  ["M9", 684.773, 98.640],
  ["M9", 684.773, 100.640],
  ["M9", 684.773, 134.640],
  ["M9", 684.773, 136.640],
  ["M9", 684.773, 138.640],
  ["M9", 684.773, 140.640],
  ["M9", 684.773, 142.640],
  ["M9", 684.773, 144.640],
  ["M9", 684.773, 146.640],
  ["M9", 684.773, 148.640],
  ["M9", 684.773, 150.640],
  ["M9", 684.773, 184.640],
  ["M9", 684.773, 186.640],
  ["M9", 684.773, 188.640],
  ["M9", 684.773, 190.640],
  ["M9", 684.773, 192.640],
  ["M9", 684.773, 194.640],
  ["M9", 684.773, 196.640],
  ["M9", 684.773, 198.640],
  ["M9", 684.773, 200.640],
  ["M9", 684.773, 234.640],
  ["M9", 684.773, 236.640],
  ["M9", 684.773, 238.640],
  ["M9", 684.773, 240.640],
  ["M9", 684.773, 242.640],
  ["M9", 684.773, 244.640],
  ["M9", 684.773, 246.640],
  ["M9", 684.773, 248.640],
  ["M9", 684.773, 250.640],
]
sources.VSS = [
  ["M9", 9.773, 9.640],
  ["M9", 9.773, 11.640],
  ["M9", 9.773, 13.640],
  ["M9", 9.773, 15.640],
  ["M9", 9.773, 17.640],
  ["M9", 9.773, 19.640],
  ["M9", 9.773, 21.640],
  ["M9", 9.773, 23.640],
  ["M9", 9.773, 25.640],
  ["M9", 9.773, 59.640],
  ["M9", 9.773, 61.640],
  ["M9", 9.773, 63.640],
  ["M9", 9.773, 65.640],
  ["M9", 9.773, 67.640],
  ["M9", 9.773, 69.640],
  ["M9", 9.773, 71.640],
  ["M9", 9.773, 73.640],
  ["M9", 9.773, 75.640],
  ["M9", 9.773, 109.640],
  ["M9", 9.773, 111.640],
  ["M9", 9.773, 113.640],
  ["M9", 9.773, 115.640],
  ["M9", 9.773, 117.640],
  ["M9", 9.773, 119.640],
  ["M9", 9.773, 121.640],
  ["M9", 9.773, 123.640],
  ["M9", 9.773, 125.640],
  ["M9", 9.773, 159.640],
  ["M9", 9.773, 161.640],
  ["M9", 9.773, 163.640],
  ["M9", 9.773, 165.640],
  ["M9", 9.773, 167.640],
  ["M9", 9.773, 169.640],
  ["M9", 9.773, 171.640],
  ["M9", 9.773, 173.640],
  ["M9", 9.773, 175.640],
  ["M9", 9.773, 209.640],
  ["M9", 9.773, 211.640],
  ["M9", 9.773, 213.640],
  ["M9", 9.773, 215.640],
  ["M9", 9.773, 217.640],
  ["M9", 9.773, 219.640],
  ["M9", 9.773, 221.640],
  ["M9", 9.773, 223.640],
  ["M9", 9.773, 225.640],
  ["M9", 9.773, 259.640],
  ["M9", 9.773, 261.640],
  ["M9", 9.773, 263.640],
  ["M9", 9.773, 265.640],
  ["M9", 9.773, 267.640],
  ["M9", 9.773, 269.640],
  ["M9", 9.773, 271.640],
  ["M9", 9.773, 273.640],
  ["M9", 9.773, 275.640],
  ["M9", 59.773, 9.640],
  ["M9", 59.773, 11.640],
  ["M9", 59.773, 13.640],
  ["M9", 59.773, 15.640],
  ["M9", 59.773, 17.640],
  ["M9", 59.773, 19.640],
  ["M9", 59.773, 21.640],
  ["M9", 59.773, 23.640],
  ["M9", 59.773, 25.640],
  ["M9", 59.773, 59.640],
  ["M9", 59.773, 61.640],
  ["M9", 59.773, 63.640],
  ["M9", 59.773, 65.640],
  ["M9", 59.773, 67.640],
  ["M9", 59.773, 69.640],
  ["M9", 59.773, 71.640],
  ["M9", 59.773, 73.640],
  ["M9", 59.773, 75.640],
  ["M9", 59.773, 109.640],
  ["M9", 59.773, 111.640],
  ["M9", 59.773, 113.640],
  ["M9", 59.773, 115.640],
  ["M9", 59.773, 117.640],
  ["M9", 59.773, 119.640],
  ["M9", 59.773, 121.640],
  ["M9", 59.773, 123.640],
  ["M9", 59.773, 125.640],
  ["M9", 59.773, 159.640],
  ["M9", 59.773, 161.640],
  ["M9", 59.773, 163.640],
  ["M9", 59.773, 165.640],
  ["M9", 59.773, 167.640],
  ["M9", 59.773, 169.640],
  ["M9", 59.773, 171.640],
  ["M9", 59.773, 173.640],
  ["M9", 59.773, 175.640],
  ["M9", 59.773, 209.640],
  ["M9", 59.773, 211.640],
  ["M9", 59.773, 213.640],
  ["M9", 59.773, 215.640],
  ["M9", 59.773, 217.640],
  ["M9", 59.773, 219.640],
  ["M9", 59.773, 221.640],
  ["M9", 59.773, 223.640],
  ["M9", 59.773, 225.640],
  ["M9", 59.773, 259.640],
  ["M9", 59.773, 261.640],
  ["M9", 59.773, 263.640],
  ["M9", 59.773, 265.640],
  ["M9", 59.773, 267.640],
  ["M9", 59.773, 269.640],
  ["M9", 59.773, 271.640],
  ["M9", 59.773, 273.640],
  ["M9", 59.773, 275.640],
  ["M9", 109.773, 9.640],
  ["M9", 109.773, 11.640],
  ["M9", 109.773, 13.640],
  ["M9", 109.773, 15.640],
  ["M9", 109.773, 17.640],
  ["M9", 109.773, 19.640],
  ["M9", 109.773, 21.640],
  ["M9", 109.773, 23.640],
  ["M9", 109.773, 25.640],
  ["M9", 109.773, 59.640],
  ["M9", 109.773, 61.640],
  ["M9", 109.773, 63.640],
  ["M9", 109.773, 65.640],
  ["M9", 109.773, 67.640],
  ["M9", 109.773, 69.640],
  ["M9", 109.773, 71.640],
  ["M9", 109.773, 73.640],
  ["M9", 109.773, 75.640],
  ["M9", 109.773, 109.640],
  ["M9", 109.773, 111.640],
  ["M9", 109.773, 113.640],
  ["M9", 109.773, 115.640],
  ["M9", 109.773, 117.640],
  ["M9", 109.773, 119.640],
  ["M9", 109.773, 121.640],
  ["M9", 109.773, 123.640],
  ["M9", 109.773, 125.640],
  ["M9", 109.773, 159.640],
  ["M9", 109.773, 161.640],
  ["M9", 109.773, 163.640],
  ["M9", 109.773, 165.640],
  ["M9", 109.773, 167.640],
  ["M9", 109.773, 169.640],
  ["M9", 109.773, 171.640],
  ["M9", 109.773, 173.640],
  ["M9", 109.773, 175.640],
  ["M9", 109.773, 209.640],
  ["M9", 109.773, 211.640],
  ["M9", 109.773, 213.640],
  ["M9", 109.773, 215.640],
  ["M9", 109.773, 217.640],
  ["M9", 109.773, 219.640],
  ["M9", 109.773, 221.640],
  ["M9", 109.773, 223.640],
  ["M9", 109.773, 225.640],
  ["M9", 109.773, 259.640],
  ["M9", 109.773, 261.640],
  ["M9", 109.773, 263.640],
  ["M9", 109.773, 265.640],
  ["M9", 109.773, 267.640],
  ["M9", 109.773, 269.640],
  ["M9", 109.773, 271.640],
  ["M9", 109.773, 273.640],
  ["M9", 109.773, 275.640],
  ["M9", 159.773, 9.640],
  ["M9", 159.773, 11.640],
  ["M9", 159.773, 13.640],
  ["M9", 159.773, 15.640],
  ["M9", 159.773, 17.640],
  ["M9", 159.773, 19.640],
  ["M9", 159.773, 21.640],
  ["M9", 159.773, 23.640],
  ["M9", 159.773, 25.640],
  ["M9", 159.773, 59.640],
  ["M9", 159.773, 61.640],
  ["M9", 159.773, 63.640],
  ["M9", 159.773, 65.640],
  ["M9", 159.773, 67.640],
  ["M9", 159.773, 69.640],
  ["M9", 159.773, 71.640],
  ["M9", 159.773, 73.640],
  ["M9", 159.773, 75.640],
  ["M9", 159.773, 109.640],
  ["M9", 159.773, 111.640],
  ["M9", 159.773, 113.640],
  ["M9", 159.773, 115.640],
  ["M9", 159.773, 117.640],
  ["M9", 159.773, 119.640],
  ["M9", 159.773, 121.640],
  ["M9", 159.773, 123.640],
  ["M9", 159.773, 125.640],
  ["M9", 159.773, 159.640],
  ["M9", 159.773, 161.640],
  ["M9", 159.773, 163.640],
  ["M9", 159.773, 165.640],
  ["M9", 159.773, 167.640],
  ["M9", 159.773, 169.640],
  ["M9", 159.773, 171.640],
  ["M9", 159.773, 173.640],
  ["M9", 159.773, 175.640],
  ["M9", 159.773, 209.640],
  ["M9", 159.773, 211.640],
  ["M9", 159.773, 213.640],
  ["M9", 159.773, 215.640],
  ["M9", 159.773, 217.640],
  ["M9", 159.773, 219.640],
  ["M9", 159.773, 221.640],
  ["M9", 159.773, 223.640],
  ["M9", 159.773, 225.640],
  ["M9", 159.773, 259.640],
  ["M9", 159.773, 261.640],
  ["M9", 159.773, 263.640],
  ["M9", 159.773, 265.640],
  ["M9", 159.773, 267.640],
  ["M9", 159.773, 269.640],
  ["M9", 159.773, 271.640],
  ["M9", 159.773, 273.640],
  ["M9", 159.773, 275.640],
  ["M9", 209.773, 9.640],
  ["M9", 209.773, 11.640],
  ["M9", 209.773, 13.640],
  ["M9", 209.773, 15.640],
  ["M9", 209.773, 17.640],
  ["M9", 209.773, 19.640],
  ["M9", 209.773, 21.640],
  ["M9", 209.773, 23.640],
  ["M9", 209.773, 25.640],
  ["M9", 209.773, 59.640],
  ["M9", 209.773, 61.640],
  ["M9", 209.773, 63.640],
  ["M9", 209.773, 65.640],
  ["M9", 209.773, 67.640],
  ["M9", 209.773, 69.640],
  ["M9", 209.773, 71.640],
  ["M9", 209.773, 73.640],
  ["M9", 209.773, 75.640],
  ["M9", 209.773, 109.640],
  ["M9", 209.773, 111.640],
  ["M9", 209.773, 113.640],
  ["M9", 209.773, 115.640],
  ["M9", 209.773, 117.640],
  ["M9", 209.773, 119.640],
  ["M9", 209.773, 121.640],
  ["M9", 209.773, 123.640],
  ["M9", 209.773, 125.640],
  ["M9", 209.773, 159.640],
  ["M9", 209.773, 161.640],
  ["M9", 209.773, 163.640],
  ["M9", 209.773, 165.640],
  ["M9", 209.773, 167.640],
  ["M9", 209.773, 169.640],
  ["M9", 209.773, 171.640],
  ["M9", 209.773, 173.640],
  ["M9", 209.773, 175.640],
  ["M9", 209.773, 209.640],
  ["M9", 209.773, 211.640],
  ["M9", 209.773, 213.640],
  ["M9", 209.773, 215.640],
  ["M9", 209.773, 217.640],
  ["M9", 209.773, 219.640],
  ["M9", 209.773, 221.640],
  ["M9", 209.773, 223.640],
  ["M9", 209.773, 225.640],
  ["M9", 209.773, 259.640],
  ["M9", 209.773, 261.640],
  ["M9", 209.773, 263.640],
  ["M9", 209.773, 265.640],
  ["M9", 209.773, 267.640],
  ["M9", 209.773, 269.640],
  ["M9", 209.773, 271.640],
  ["M9", 209.773, 273.640],
  ["M9", 209.773, 275.640],
  ["M9", 259.773, 9.640],
  ["M9", 259.773, 11.640],
  ["M9", 259.773, 13.640],
  ["M9", 259.773, 15.640],
  ["M9", 259.773, 17.640],
  ["M9", 259.773, 19.640],
  ["M9", 259.773, 21.640],
  ["M9", 259.773, 23.640],
  ["M9", 259.773, 25.640],
  ["M9", 259.773, 59.640],
  ["M9", 259.773, 61.640],
  ["M9", 259.773, 63.640],
  ["M9", 259.773, 65.640],
  ["M9", 259.773, 67.640],
  ["M9", 259.773, 69.640],
  ["M9", 259.773, 71.640],
  ["M9", 259.773, 73.640],
  ["M9", 259.773, 75.640],
  ["M9", 259.773, 109.640],
  ["M9", 259.773, 111.640],
  ["M9", 259.773, 113.640],
  ["M9", 259.773, 115.640],
  ["M9", 259.773, 117.640],
  ["M9", 259.773, 119.640],
  ["M9", 259.773, 121.640],
  ["M9", 259.773, 123.640],
  ["M9", 259.773, 125.640],
  ["M9", 259.773, 159.640],
  ["M9", 259.773, 161.640],
  ["M9", 259.773, 163.640],
  ["M9", 259.773, 165.640],
  ["M9", 259.773, 167.640],
  ["M9", 259.773, 169.640],
  ["M9", 259.773, 171.640],
  ["M9", 259.773, 173.640],
  ["M9", 259.773, 175.640],
  ["M9", 259.773, 209.640],
  ["M9", 259.773, 211.640],
  ["M9", 259.773, 213.640],
  ["M9", 259.773, 215.640],
  ["M9", 259.773, 217.640],
  ["M9", 259.773, 219.640],
  ["M9", 259.773, 221.640],
  ["M9", 259.773, 223.640],
  ["M9", 259.773, 225.640],
  ["M9", 259.773, 259.640],
  ["M9", 259.773, 261.640],
  ["M9", 259.773, 263.640],
  ["M9", 259.773, 265.640],
  ["M9", 259.773, 267.640],
  ["M9", 259.773, 269.640],
  ["M9", 259.773, 271.640],
  ["M9", 259.773, 273.640],
  ["M9", 259.773, 275.640],
  ["M9", 309.773, 9.640],
  ["M9", 309.773, 11.640],
  ["M9", 309.773, 13.640],
  ["M9", 309.773, 15.640],
  ["M9", 309.773, 17.640],
  ["M9", 309.773, 19.640],
  ["M9", 309.773, 21.640],
  ["M9", 309.773, 23.640],
  ["M9", 309.773, 25.640],
  ["M9", 309.773, 59.640],
  ["M9", 309.773, 61.640],
  ["M9", 309.773, 63.640],
  ["M9", 309.773, 65.640],
  ["M9", 309.773, 67.640],
  ["M9", 309.773, 69.640],
  ["M9", 309.773, 71.640],
  ["M9", 309.773, 73.640],
  ["M9", 309.773, 75.640],
  ["M9", 309.773, 109.640],
  ["M9", 309.773, 111.640],
  ["M9", 309.773, 113.640],
  ["M9", 309.773, 115.640],
  ["M9", 309.773, 117.640],
  ["M9", 309.773, 119.640],
  ["M9", 309.773, 121.640],
  ["M9", 309.773, 123.640],
  ["M9", 309.773, 125.640],
  ["M9", 309.773, 159.640],
  ["M9", 309.773, 161.640],
  ["M9", 309.773, 163.640],
  ["M9", 309.773, 165.640],
  ["M9", 309.773, 167.640],
  ["M9", 309.773, 169.640],
  ["M9", 309.773, 171.640],
  ["M9", 309.773, 173.640],
  ["M9", 309.773, 175.640],
  ["M9", 309.773, 209.640],
  ["M9", 309.773, 211.640],
  ["M9", 309.773, 213.640],
  ["M9", 309.773, 215.640],
  ["M9", 309.773, 217.640],
  ["M9", 309.773, 219.640],
  ["M9", 309.773, 221.640],
  ["M9", 309.773, 223.640],
  ["M9", 309.773, 225.640],
  ["M9", 309.773, 259.640],
  ["M9", 309.773, 261.640],
  ["M9", 309.773, 263.640],
  ["M9", 309.773, 265.640],
  ["M9", 309.773, 267.640],
  ["M9", 309.773, 269.640],
  ["M9", 309.773, 271.640],
  ["M9", 309.773, 273.640],
  ["M9", 309.773, 275.640],
  ["M9", 359.773, 9.640],
  ["M9", 359.773, 11.640],
  ["M9", 359.773, 13.640],
  ["M9", 359.773, 15.640],
  ["M9", 359.773, 17.640],
  ["M9", 359.773, 19.640],
  ["M9", 359.773, 21.640],
  ["M9", 359.773, 23.640],
  ["M9", 359.773, 25.640],
  ["M9", 359.773, 59.640],
  ["M9", 359.773, 61.640],
  ["M9", 359.773, 63.640],
  ["M9", 359.773, 65.640],
  ["M9", 359.773, 67.640],
  ["M9", 359.773, 69.640],
  ["M9", 359.773, 71.640],
  ["M9", 359.773, 73.640],
  ["M9", 359.773, 75.640],
  ["M9", 359.773, 109.640],
  ["M9", 359.773, 111.640],
  ["M9", 359.773, 113.640],
  ["M9", 359.773, 115.640],
  ["M9", 359.773, 117.640],
  ["M9", 359.773, 119.640],
  ["M9", 359.773, 121.640],
  ["M9", 359.773, 123.640],
  ["M9", 359.773, 125.640],
  ["M9", 359.773, 159.640],
  ["M9", 359.773, 161.640],
  ["M9", 359.773, 163.640],
  ["M9", 359.773, 165.640],
  ["M9", 359.773, 167.640],
  ["M9", 359.773, 169.640],
  ["M9", 359.773, 171.640],
  ["M9", 359.773, 173.640],
  ["M9", 359.773, 175.640],
  ["M9", 359.773, 209.640],
  ["M9", 359.773, 211.640],
  ["M9", 359.773, 213.640],
  ["M9", 359.773, 215.640],
  ["M9", 359.773, 217.640],
  ["M9", 359.773, 219.640],
  ["M9", 359.773, 221.640],
  ["M9", 359.773, 223.640],
  ["M9", 359.773, 225.640],
  ["M9", 359.773, 259.640],
  ["M9", 359.773, 261.640],
  ["M9", 359.773, 263.640],
  ["M9", 359.773, 265.640],
  ["M9", 359.773, 267.640],
  ["M9", 359.773, 269.640],
  ["M9", 359.773, 271.640],
  ["M9", 359.773, 273.640],
  ["M9", 359.773, 275.640],
  ["M9", 409.773, 9.640],
  ["M9", 409.773, 11.640],
  ["M9", 409.773, 13.640],
  ["M9", 409.773, 15.640],
  ["M9", 409.773, 17.640],
  ["M9", 409.773, 19.640],
  ["M9", 409.773, 21.640],
  ["M9", 409.773, 23.640],
  ["M9", 409.773, 25.640],
  ["M9", 409.773, 59.640],
  ["M9", 409.773, 61.640],
  ["M9", 409.773, 63.640],
  ["M9", 409.773, 65.640],
  ["M9", 409.773, 67.640],
  ["M9", 409.773, 69.640],
  ["M9", 409.773, 71.640],
  ["M9", 409.773, 73.640],
  ["M9", 409.773, 75.640],
  ["M9", 409.773, 109.640],
  ["M9", 409.773, 111.640],
  ["M9", 409.773, 113.640],
  ["M9", 409.773, 115.640],
  ["M9", 409.773, 117.640],
  ["M9", 409.773, 119.640],
  ["M9", 409.773, 121.640],
  ["M9", 409.773, 123.640],
  ["M9", 409.773, 125.640],
  ["M9", 409.773, 159.640],
  ["M9", 409.773, 161.640],
  ["M9", 409.773, 163.640],
  ["M9", 409.773, 165.640],
  ["M9", 409.773, 167.640],
  ["M9", 409.773, 169.640],
  ["M9", 409.773, 171.640],
  ["M9", 409.773, 173.640],
  ["M9", 409.773, 175.640],
  ["M9", 409.773, 209.640],
  ["M9", 409.773, 211.640],
  ["M9", 409.773, 213.640],
  ["M9", 409.773, 215.640],
  ["M9", 409.773, 217.640],
  ["M9", 409.773, 219.640],
  ["M9", 409.773, 221.640],
  ["M9", 409.773, 223.640],
  ["M9", 409.773, 225.640],
  ["M9", 409.773, 259.640],
  ["M9", 409.773, 261.640],
  ["M9", 409.773, 263.640],
  ["M9", 409.773, 265.640],
  ["M9", 409.773, 267.640],
  ["M9", 409.773, 269.640],
  ["M9", 409.773, 271.640],
  ["M9", 409.773, 273.640],
  ["M9", 409.773, 275.640],
  ["M9", 459.773, 9.640],
  ["M9", 459.773, 11.640],
  ["M9", 459.773, 13.640],
  ["M9", 459.773, 15.640],
  ["M9", 459.773, 17.640],
  ["M9", 459.773, 19.640],
  ["M9", 459.773, 21.640],
  ["M9", 459.773, 23.640],
  ["M9", 459.773, 25.640],
  ["M9", 459.773, 59.640],
  ["M9", 459.773, 61.640],
  ["M9", 459.773, 63.640],
  ["M9", 459.773, 65.640],
  ["M9", 459.773, 67.640],
  ["M9", 459.773, 69.640],
  ["M9", 459.773, 71.640],
  ["M9", 459.773, 73.640],
  ["M9", 459.773, 75.640],
  ["M9", 459.773, 109.640],
  ["M9", 459.773, 111.640],
  ["M9", 459.773, 113.640],
  ["M9", 459.773, 115.640],
  ["M9", 459.773, 117.640],
  ["M9", 459.773, 119.640],
  ["M9", 459.773, 121.640],
  ["M9", 459.773, 123.640],
  ["M9", 459.773, 125.640],
  ["M9", 459.773, 159.640],
  ["M9", 459.773, 161.640],
  ["M9", 459.773, 163.640],
  ["M9", 459.773, 165.640],
  ["M9", 459.773, 167.640],
  ["M9", 459.773, 169.640],
  ["M9", 459.773, 171.640],
  ["M9", 459.773, 173.640],
  ["M9", 459.773, 175.640],
  ["M9", 459.773, 209.640],
  ["M9", 459.773, 211.640],
  ["M9", 459.773, 213.640],
  ["M9", 459.773, 215.640],
  ["M9", 459.773, 217.640],
  ["M9", 459.773, 219.640],
  ["M9", 459.773, 221.640],
  ["M9", 459.773, 223.640],
  ["M9", 459.773, 225.640],
  ["M9", 459.773, 259.640],
  ["M9", 459.773, 261.640],
  ["M9", 459.773, 263.640],
  ["M9", 459.773, 265.640],
  ["M9", 459.773, 267.640],
  ["M9", 459.773, 269.640],
  ["M9", 459.773, 271.640],
  ["M9", 459.773, 273.640],
  ["M9", 459.773, 275.640],
  ["M9", 509.773, 9.640],
  ["M9", 509.773, 11.640],
  ["M9", 509.773, 13.640],
  ["M9", 509.773, 15.640],
  ["M9", 509.773, 17.640],
  ["M9", 509.773, 19.640],
  ["M9", 509.773, 21.640],
  ["M9", 509.773, 23.640],
  ["M9", 509.773, 25.640],
  ["M9", 509.773, 59.640],
  ["M9", 509.773, 61.640],
  ["M9", 509.773, 63.640],
  ["M9", 509.773, 65.640],
  ["M9", 509.773, 67.640],
  ["M9", 509.773, 69.640],
  ["M9", 509.773, 71.640],
  ["M9", 509.773, 73.640],
  ["M9", 509.773, 75.640],
  ["M9", 509.773, 109.640],
  ["M9", 509.773, 111.640],
  ["M9", 509.773, 113.640],
  ["M9", 509.773, 115.640],
  ["M9", 509.773, 117.640],
  ["M9", 509.773, 119.640],
  ["M9", 509.773, 121.640],
  ["M9", 509.773, 123.640],
  ["M9", 509.773, 125.640],
  ["M9", 509.773, 159.640],
  ["M9", 509.773, 161.640],
  ["M9", 509.773, 163.640],
  ["M9", 509.773, 165.640],
  ["M9", 509.773, 167.640],
  ["M9", 509.773, 169.640],
  ["M9", 509.773, 171.640],
  ["M9", 509.773, 173.640],
  ["M9", 509.773, 175.640],
  ["M9", 509.773, 209.640],
  ["M9", 509.773, 211.640],
  ["M9", 509.773, 213.640],
  ["M9", 509.773, 215.640],
  ["M9", 509.773, 217.640],
  ["M9", 509.773, 219.640],
  ["M9", 509.773, 221.640],
  ["M9", 509.773, 223.640],
  ["M9", 509.773, 225.640],
  ["M9", 509.773, 259.640],
  ["M9", 509.773, 261.640],
  ["M9", 509.773, 263.640],
  ["M9", 509.773, 265.640],
  ["M9", 509.773, 267.640],
  ["M9", 509.773, 269.640],
  ["M9", 509.773, 271.640],
  ["M9", 509.773, 273.640],
  ["M9", 509.773, 275.640],
  ["M9", 559.773, 9.640],
  ["M9", 559.773, 11.640],
  ["M9", 559.773, 13.640],
  ["M9", 559.773, 15.640],
  ["M9", 559.773, 17.640],
  ["M9", 559.773, 19.640],
  ["M9", 559.773, 21.640],
  ["M9", 559.773, 23.640],
  ["M9", 559.773, 25.640],
  ["M9", 559.773, 59.640],
  ["M9", 559.773, 61.640],
  ["M9", 559.773, 63.640],
  ["M9", 559.773, 65.640],
  ["M9", 559.773, 67.640],
  ["M9", 559.773, 69.640],
  ["M9", 559.773, 71.640],
  ["M9", 559.773, 73.640],
  ["M9", 559.773, 75.640],
  ["M9", 559.773, 109.640],
  ["M9", 559.773, 111.640],
  ["M9", 559.773, 113.640],
  ["M9", 559.773, 115.640],
  ["M9", 559.773, 117.640],
  ["M9", 559.773, 119.640],
  ["M9", 559.773, 121.640],
  ["M9", 559.773, 123.640],
  ["M9", 559.773, 125.640],
  ["M9", 559.773, 159.640],
  ["M9", 559.773, 161.640],
  ["M9", 559.773, 163.640],
  ["M9", 559.773, 165.640],
  ["M9", 559.773, 167.640],
  ["M9", 559.773, 169.640],
  ["M9", 559.773, 171.640],
  ["M9", 559.773, 173.640],
  ["M9", 559.773, 175.640],
  ["M9", 559.773, 209.640],
  ["M9", 559.773, 211.640],
  ["M9", 559.773, 213.640],
  ["M9", 559.773, 215.640],
  ["M9", 559.773, 217.640],
  ["M9", 559.773, 219.640],
  ["M9", 559.773, 221.640],
  ["M9", 559.773, 223.640],
  ["M9", 559.773, 225.640],
  ["M9", 559.773, 259.640],
  ["M9", 559.773, 261.640],
  ["M9", 559.773, 263.640],
  ["M9", 559.773, 265.640],
  ["M9", 559.773, 267.640],
  ["M9", 559.773, 269.640],
  ["M9", 559.773, 271.640],
  ["M9", 559.773, 273.640],
  ["M9", 559.773, 275.640],
  ["M9", 609.773, 9.640],
  ["M9", 609.773, 11.640],
  ["M9", 609.773, 13.640],
  ["M9", 609.773, 15.640],
  ["M9", 609.773, 17.640],
  ["M9", 609.773, 19.640],
  ["M9", 609.773, 21.640],
  ["M9", 609.773, 23.640],
  ["M9", 609.773, 25.640],
  ["M9", 609.773, 59.640],
  ["M9", 609.773, 61.640],
  ["M9", 609.773, 63.640],
  ["M9", 609.773, 65.640],
  ["M9", 609.773, 67.640],
  ["M9", 609.773, 69.640],
  ["M9", 609.773, 71.640],
  ["M9", 609.773, 73.640],
  ["M9", 609.773, 75.640],
  ["M9", 609.773, 109.640],
  ["M9", 609.773, 111.640],
  ["M9", 609.773, 113.640],
  ["M9", 609.773, 115.640],
  ["M9", 609.773, 117.640],
  ["M9", 609.773, 119.640],
  ["M9", 609.773, 121.640],
  ["M9", 609.773, 123.640],
  ["M9", 609.773, 125.640],
  ["M9", 609.773, 159.640],
  ["M9", 609.773, 161.640],
  ["M9", 609.773, 163.640],
  ["M9", 609.773, 165.640],
  ["M9", 609.773, 167.640],
  ["M9", 609.773, 169.640],
  ["M9", 609.773, 171.640],
  ["M9", 609.773, 173.640],
  ["M9", 609.773, 175.640],
  ["M9", 609.773, 209.640],
  ["M9", 609.773, 211.640],
  ["M9", 609.773, 213.640],
  ["M9", 609.773, 215.640],
  ["M9", 609.773, 217.640],
  ["M9", 609.773, 219.640],
  ["M9", 609.773, 221.640],
  ["M9", 609.773, 223.640],
  ["M9", 609.773, 225.640],
  ["M9", 609.773, 259.640],
  ["M9", 609.773, 261.640],
  ["M9", 609.773, 263.640],
  ["M9", 609.773, 265.640],
  ["M9", 609.773, 267.640],
  ["M9", 609.773, 269.640],
  ["M9", 609.773, 271.640],
  ["M9", 609.773, 273.640],
  ["M9", 609.773, 275.640],
  ["M9", 659.773, 9.640],
  ["M9", 659.773, 11.640],
  ["M9", 659.773, 13.640],
  ["M9", 659.773, 15.640],
  ["M9", 659.773, 17.640],
  ["M9", 659.773, 19.640],
  ["M9", 659.773, 21.640],
  ["M9", 659.773, 23.640],
  ["M9", 659.773, 25.640],
  ["M9", 659.773, 59.640],
  ["M9", 659.773, 61.640],
  ["M9", 659.773, 63.640],
  ["M9", 659.773, 65.640],
  ["M9", 659.773, 67.640],
  ["M9", 659.773, 69.640],
  ["M9", 659.773, 71.640],
  ["M9", 659.773, 73.640],
  ["M9", 659.773, 75.640],
  ["M9", 659.773, 109.640],
  ["M9", 659.773, 111.640],
  ["M9", 659.773, 113.640],
  ["M9", 659.773, 115.640],
  ["M9", 659.773, 117.640],
  ["M9", 659.773, 119.640],
  ["M9", 659.773, 121.640],
  ["M9", 659.773, 123.640],
  ["M9", 659.773, 125.640],
  ["M9", 659.773, 159.640],
  ["M9", 659.773, 161.640],
  ["M9", 659.773, 163.640],
  ["M9", 659.773, 165.640],
  ["M9", 659.773, 167.640],
  ["M9", 659.773, 169.640],
  ["M9", 659.773, 171.640],
  ["M9", 659.773, 173.640],
  ["M9", 659.773, 175.640],
  ["M9", 659.773, 209.640],
  ["M9", 659.773, 211.640],
  ["M9", 659.773, 213.640],
  ["M9", 659.773, 215.640],
  ["M9", 659.773, 217.640],
  ["M9", 659.773, 219.640],
  ["M9", 659.773, 221.640],
  ["M9", 659.773, 223.640],
  ["M9", 659.773, 225.640],
  ["M9", 659.773, 259.640],
  ["M9", 659.773, 261.640],
  ["M9", 659.773, 263.640],
  ["M9", 659.773, 265.640],
  ["M9", 659.773, 267.640],
  ["M9", 659.773, 269.640],
  ["M9", 659.773, 271.640],
  ["M9", 659.773, 273.640],
  ["M9", 659.773, 275.640],
]
# end of supply bumps

# points that no input reaches at MERGE_WIDTH 2 or under the ring host's one-packet rule
[[coverage.exclude]]
module = "local_decoder"
text = ["else if (place_second) begin"]
reason = "at MERGE_WIDTH 2 a chunk that is still open after its first pixel holds that one pixel, so a second pixel placed with it always ends the chunk and the count never grows by two"

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (!acknowledge_ring) begin"]
reason = "the host sends a packet only after the previous one has come back round all nine nodes, at least 7 ring cycles each, while a node's acknowledge falls within 4 ring cycles of its send, so a node never decides with its acknowledge still high"
