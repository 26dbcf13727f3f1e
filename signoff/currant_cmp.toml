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
  ["M9", 42.451, 34.840],
  ["M9", 42.451, 36.840],
  ["M9", 42.451, 38.840],
  ["M9", 42.451, 40.840],
  ["M9", 42.451, 42.840],
  ["M9", 42.451, 44.840],
  ["M9", 42.451, 46.840],
  ["M9", 42.451, 48.840],
  ["M9", 42.451, 50.840],
  ["M9", 42.451, 84.840],
  ["M9", 42.451, 86.840],
  ["M9", 42.451, 88.840],
  ["M9", 42.451, 90.840],
  ["M9", 42.451, 92.840],
  ["M9", 42.451, 94.840],
  ["M9", 42.451, 96.840],
  ["M9", 42.451, 98.840],
  ["M9", 42.451, 100.840],
  ["M9", 42.451, 134.840],
  ["M9", 42.451, 136.840],
  ["M9", 42.451, 138.840],
  ["M9", 42.451, 140.840],
  ["M9", 42.451, 142.840],
  ["M9", 42.451, 144.840],
  ["M9", 42.451, 146.840],
  ["M9", 42.451, 148.840],
  ["M9", 42.451, 150.840],
  ["M9", 42.451, 184.840],
  ["M9", 42.451, 186.840],
  ["M9", 42.451, 188.840],
  ["M9", 42.451, 190.840],
  ["M9", 42.451, 192.840],
  ["M9", 42.451, 194.840],
  ["M9", 42.451, 196.840],
  ["M9", 42.451, 198.840],
  ["M9", 42.451, 200.840],
  ["M9", 42.451, 234.840],
  ["M9", 42.451, 236.840],
  ["M9", 42.451, 238.840],
  ["M9", 42.451, 240.840],
  ["M9", 42.451, 242.840],
  ["M9", 42.451, 244.840],
  ["M9", 42.451, 246.840],
  ["M9", 42.451, 248.840],
  ["M9", 42.451, 250.840],
  ["M9", 92.451, 34.840],
  ["M9", 92.451, 36.840],
  ["M9", 92.451, 38.840],
  ["M9", 92.451, 40.840],
  ["M9", 92.451, 42.840],
  ["M9", 92.451, 44.840],
  ["M9", 92.451, 46.840],
  ["M9", 92.451, 48.840],
  ["M9", 92.451, 50.840],
  ["M9", 92.451, 84.840],
  ["M9", 92.451, 86.840],
  ["M9", 92.451, 88.840],
  ["M9", 92.451, 90.840],
  ["M9", 92.451, 92.840],
  ["M9", 92.451, 94.840],
  ["M9", 92.451, 96.840],
  ["M9", 92.451, 98.840],
  ["M9", 92.451, 100.840],
  ["M9", 92.451, 134.840],
  ["M9", 92.451, 136.840],
  ["M9", 92.451, 138.840],
  ["M9", 92.451, 140.840],
  ["M9", 92.451, 142.840],
  ["M9", 92.451, 144.840],
  ["M9", 92.451, 146.840],
  ["M9", 92.451, 148.840],
  ["M9", 92.451, 150.840],
  ["M9", 92.451, 184.840],
  ["M9", 92.451, 186.840],
  ["M9", 92.451, 188.840],
  ["M9", 92.451, 190.840],
  ["M9", 92.451, 192.840],
  ["M9", 92.451, 194.840],
  ["M9", 92.451, 196.840],
  ["M9", 92.451, 198.840],
  ["M9", 92.451, 200.840],
  ["M9", 92.451, 234.840],
  ["M9", 92.451, 236.840],
  ["M9", 92.451, 238.840],
  ["M9", 92.451, 240.840],
  ["M9", 92.451, 242.840],
  ["M9", 92.451, 244.840],
  ["M9", 92.451, 246.840],
  ["M9", 92.451, 248.840],
  ["M9", 92.451, 250.840],
  ["M9", 142.451, 34.840],
  ["M9", 142.451, 36.840],
  ["M9", 142.451, 38.840],
  ["M9", 142.451, 40.840],
  ["M9", 142.451, 42.840],
  ["M9", 142.451, 44.840],
  ["M9", 142.451, 46.840],
  ["M9", 142.451, 48.840],
  ["M9", 142.451, 50.840],
  ["M9", 142.451, 84.840],
  ["M9", 142.451, 86.840],
  ["M9", 142.451, 88.840],
  ["M9", 142.451, 90.840],
  ["M9", 142.451, 92.840],
  ["M9", 142.451, 94.840],
  ["M9", 142.451, 96.840],
  ["M9", 142.451, 98.840],
  ["M9", 142.451, 100.840],
  ["M9", 142.451, 134.840],
  ["M9", 142.451, 136.840],
  ["M9", 142.451, 138.840],
  ["M9", 142.451, 140.840],
  ["M9", 142.451, 142.840],
  ["M9", 142.451, 144.840],
  ["M9", 142.451, 146.840],
  ["M9", 142.451, 148.840],
  ["M9", 142.451, 150.840],
  ["M9", 142.451, 184.840],
  ["M9", 142.451, 186.840],
  ["M9", 142.451, 188.840],
  ["M9", 142.451, 190.840],
  ["M9", 142.451, 192.840],
  ["M9", 142.451, 194.840],
  ["M9", 142.451, 196.840],
  ["M9", 142.451, 198.840],
  ["M9", 142.451, 200.840],
  ["M9", 142.451, 234.840],
  ["M9", 142.451, 236.840],
  ["M9", 142.451, 238.840],
  ["M9", 142.451, 240.840],
  ["M9", 142.451, 242.840],
  ["M9", 142.451, 244.840],
  ["M9", 142.451, 246.840],
  ["M9", 142.451, 248.840],
  ["M9", 142.451, 250.840],
  ["M9", 192.451, 34.840],
  ["M9", 192.451, 36.840],
  ["M9", 192.451, 38.840],
  ["M9", 192.451, 40.840],
  ["M9", 192.451, 42.840],
  ["M9", 192.451, 44.840],
  ["M9", 192.451, 46.840],
  ["M9", 192.451, 48.840],
  ["M9", 192.451, 50.840],
  ["M9", 192.451, 84.840],
  ["M9", 192.451, 86.840],
  ["M9", 192.451, 88.840],
  ["M9", 192.451, 90.840],
  ["M9", 192.451, 92.840],
  ["M9", 192.451, 94.840],
  ["M9", 192.451, 96.840],
  ["M9", 192.451, 98.840],
  ["M9", 192.451, 100.840],
  ["M9", 192.451, 134.840],
  ["M9", 192.451, 136.840],
  ["M9", 192.451, 138.840],
  ["M9", 192.451, 140.840],
  ["M9", 192.451, 142.840],
  ["M9", 192.451, 144.840],
  ["M9", 192.451, 146.840],
  ["M9", 192.451, 148.840],
  ["M9", 192.451, 150.840],
  ["M9", 192.451, 184.840],
  ["M9", 192.451, 186.840],
  ["M9", 192.451, 188.840],
  ["M9", 192.451, 190.840],
  ["M9", 192.451, 192.840],
  ["M9", 192.451, 194.840],
  ["M9", 192.451, 196.840],
  ["M9", 192.451, 198.840],
  ["M9", 192.451, 200.840],
  ["M9", 192.451, 234.840],
  ["M9", 192.451, 236.840],
  ["M9", 192.451, 238.840],
  ["M9", 192.451, 240.840],
  ["M9", 192.451, 242.840],
  ["M9", 192.451, 244.840],
  ["M9", 192.451, 246.840],
  ["M9", 192.451, 248.840],
  ["M9", 192.451, 250.840],
  ["M9", 242.451, 34.840],
  ["M9", 242.451, 36.840],
  ["M9", 242.451, 38.840],
  ["M9", 242.451, 40.840],
  ["M9", 242.451, 42.840],
  ["M9", 242.451, 44.840],
  ["M9", 242.451, 46.840],
  ["M9", 242.451, 48.840],
  ["M9", 242.451, 50.840],
  ["M9", 242.451, 84.840],
  ["M9", 242.451, 86.840],
  ["M9", 242.451, 88.840],
  ["M9", 242.451, 90.840],
  ["M9", 242.451, 92.840],
  ["M9", 242.451, 94.840],
  ["M9", 242.451, 96.840],
  ["M9", 242.451, 98.840],
  ["M9", 242.451, 100.840],
  ["M9", 242.451, 134.840],
  ["M9", 242.451, 136.840],
  ["M9", 242.451, 138.840],
  ["M9", 242.451, 140.840],
  ["M9", 242.451, 142.840],
  ["M9", 242.451, 144.840],
  ["M9", 242.451, 146.840],
  ["M9", 242.451, 148.840],
  ["M9", 242.451, 150.840],
  ["M9", 242.451, 184.840],
  ["M9", 242.451, 186.840],
  ["M9", 242.451, 188.840],
  ["M9", 242.451, 190.840],
  ["M9", 242.451, 192.840],
  ["M9", 242.451, 194.840],
  ["M9", 242.451, 196.840],
  ["M9", 242.451, 198.840],
  ["M9", 242.451, 200.840],
  ["M9", 242.451, 234.840],
  ["M9", 242.451, 236.840],
  ["M9", 242.451, 238.840],
  ["M9", 242.451, 240.840],
  ["M9", 242.451, 242.840],
  ["M9", 242.451, 244.840],
  ["M9", 242.451, 246.840],
  ["M9", 242.451, 248.840],
  ["M9", 242.451, 250.840],
  ["M9", 292.451, 34.840],
  ["M9", 292.451, 36.840],
  ["M9", 292.451, 38.840],
  ["M9", 292.451, 40.840],
  ["M9", 292.451, 42.840],
  ["M9", 292.451, 44.840],
  ["M9", 292.451, 46.840],
  ["M9", 292.451, 48.840],
  ["M9", 292.451, 50.840],
  ["M9", 292.451, 84.840],
  ["M9", 292.451, 86.840],
  ["M9", 292.451, 88.840],
  ["M9", 292.451, 90.840],
  ["M9", 292.451, 92.840],
  ["M9", 292.451, 94.840],
  ["M9", 292.451, 96.840],
  ["M9", 292.451, 98.840],
  ["M9", 292.451, 100.840],
  ["M9", 292.451, 134.840],
  ["M9", 292.451, 136.840],
  ["M9", 292.451, 138.840],
  ["M9", 292.451, 140.840],
  ["M9", 292.451, 142.840],
  ["M9", 292.451, 144.840],
  ["M9", 292.451, 146.840],
  ["M9", 292.451, 148.840],
  ["M9", 292.451, 150.840],
  ["M9", 292.451, 184.840],
  ["M9", 292.451, 186.840],
  ["M9", 292.451, 188.840],
  ["M9", 292.451, 190.840],
  ["M9", 292.451, 192.840],
  ["M9", 292.451, 194.840],
  ["M9", 292.451, 196.840],
  ["M9", 292.451, 198.840],
  ["M9", 292.451, 200.840],
  ["M9", 292.451, 234.840],
  ["M9", 292.451, 236.840],
  ["M9", 292.451, 238.840],
  ["M9", 292.451, 240.840],
  ["M9", 292.451, 242.840],
  ["M9", 292.451, 244.840],
  ["M9", 292.451, 246.840],
  ["M9", 292.451, 248.840],
  ["M9", 292.451, 250.840],
  ["M9", 342.451, 34.840],
  ["M9", 342.451, 36.840],
  ["M9", 342.451, 38.840],
  ["M9", 342.451, 40.840],
  ["M9", 342.451, 42.840],
  ["M9", 342.451, 44.840],
  ["M9", 342.451, 46.840],
  ["M9", 342.451, 48.840],
  ["M9", 342.451, 50.840],
  ["M9", 342.451, 84.840],
  ["M9", 342.451, 86.840],
  ["M9", 342.451, 88.840],
  ["M9", 342.451, 90.840],
  ["M9", 342.451, 92.840],
  ["M9", 342.451, 94.840],
  ["M9", 342.451, 96.840],
  ["M9", 342.451, 98.840],
  ["M9", 342.451, 100.840],
  ["M9", 342.451, 134.840],
  ["M9", 342.451, 136.840],
  ["M9", 342.451, 138.840],
  ["M9", 342.451, 140.840],
  ["M9", 342.451, 142.840],
  ["M9", 342.451, 144.840],
  ["M9", 342.451, 146.840],
  ["M9", 342.451, 148.840],
  ["M9", 342.451, 150.840],
  ["M9", 342.451, 184.840],
  ["M9", 342.451, 186.840],
  ["M9", 342.451, 188.840],
  ["M9", 342.451, 190.840],
  ["M9", 342.451, 192.840],
  ["M9", 342.451, 194.840],
  ["M9", 342.451, 196.840],
  ["M9", 342.451, 198.840],
  ["M9", 342.451, 200.840],
  ["M9", 342.451, 234.840],
  ["M9", 342.451, 236.840],
  ["M9", 342.451, 238.840],
  ["M9", 342.451, 240.840],
  ["M9", 342.451, 242.840],
  ["M9", 342.451, 244.840],
  ["M9", 342.451, 246.840],
  ["M9", 342.451, 248.840],
  ["M9", 342.451, 250.840],
  ["M9", 392.451, 34.840],
  ["M9", 392.451, 36.840],
  ["M9", 392.451, 38.840],
  ["M9", 392.451, 40.840],
  ["M9", 392.451, 42.840],
  ["M9", 392.451, 44.840],
  ["M9", 392.451, 46.840],
  ["M9", 392.451, 48.840],
  ["M9", 392.451, 50.840],
  ["M9", 392.451, 84.840],
  ["M9", 392.451, 86.840],
  ["M9", 392.451, 88.840],
  ["M9", 392.451, 90.840],
  ["M9", 392.451, 92.840],
  ["M9", 392.451, 94.840],
  ["M9", 392.451, 96.840],
  ["M9", 392.451, 98.840],
  ["M9", 392.451, 100.840],
  ["M9", 392.451, 134.840],
  ["M9", 392.451, 136.840],
  ["M9", 392.451, 138.840],
  ["M9", 392.451, 140.840],
  ["M9", 392.451, 142.840],
  ["M9", 392.451, 144.840],
  ["M9", 392.451, 146.840],
  ["M9", 392.451, 148.840],
  ["M9", 392.451, 150.840],
  ["M9", 392.451, 184.840],
  ["M9", 392.451, 186.840],
  ["M9", 392.451, 188.840],
  ["M9", 392.451, 190.840],
  ["M9", 392.451, 192.840],
  ["M9", 392.451, 194.840],
  ["M9", 392.451, 196.840],
  ["M9", 392.451, 198.840],
  ["M9", 392.451, 200.840],
  ["M9", 392.451, 234.840],
  ["M9", 392.451, 236.840],
  ["M9", 392.451, 238.840],
  ["M9", 392.451, 240.840],
  ["M9", 392.451, 242.840],
  ["M9", 392.451, 244.840],
  ["M9", 392.451, 246.840],
  ["M9", 392.451, 248.840],
  ["M9", 392.451, 250.840],
  ["M9", 442.451, 34.840],
  ["M9", 442.451, 36.840],
  ["M9", 442.451, 38.840],
  ["M9", 442.451, 40.840],
  ["M9", 442.451, 42.840],
  ["M9", 442.451, 44.840],
  ["M9", 442.451, 46.840],
  ["M9", 442.451, 48.840],
  ["M9", 442.451, 50.840],
  ["M9", 442.451, 84.840],
  ["M9", 442.451, 86.840],
  ["M9", 442.451, 88.840],
  ["M9", 442.451, 90.840],
  ["M9", 442.451, 92.840],
  ["M9", 442.451, 94.840],
  ["M9", 442.451, 96.840],
  ["M9", 442.451, 98.840],
  ["M9", 442.451, 100.840],
  ["M9", 442.451, 134.840],
  ["M9", 442.451, 136.840],
  ["M9", 442.451, 138.840],
  ["M9", 442.451, 140.840],
  ["M9", 442.451, 142.840],
  ["M9", 442.451, 144.840],
  ["M9", 442.451, 146.840],
  ["M9", 442.451, 148.840],
  ["M9", 442.451, 150.840],
  ["M9", 442.451, 184.840],
  ["M9", 442.451, 186.840],
  ["M9", 442.451, 188.840],
  ["M9", 442.451, 190.840],
  ["M9", 442.451, 192.840],
  ["M9", 442.451, 194.840],
  ["M9", 442.451, 196.840],
  ["M9", 442.451, 198.840],
  ["M9", 442.451, 200.840],
  ["M9", 442.451, 234.840],
  ["M9", 442.451, 236.840],
  ["M9", 442.451, 238.840],
  ["M9", 442.451, 240.840],
  ["M9", 442.451, 242.840],
  ["M9", 442.451, 244.840],
  ["M9", 442.451, 246.840],
  ["M9", 442.451, 248.840],
  ["M9", 442.451, 250.840],
  ["M9", 492.451, 34.840],
  ["M9", 492.451, 36.840],
  ["M9", 492.451, 38.840],
  ["M9", 492.451, 40.840],
  ["M9", 492.451, 42.840],
  ["M9", 492.451, 44.840],
  ["M9", 492.451, 46.840],
  ["M9", 492.451, 48.840],
  ["M9", 492.451, 50.840],
  ["M9", 492.451, 84.840],
  ["M9", 492.451, 86.840],
  ["M9", 492.451, 88.840],
  ["M9", 492.451, 90.840],
  ["M9", 492.451, 92.840],
  ["M9", 492.451, 94.840],
  ["M9", 492.451, 96.840],
  ["M9", 492.451, 98.840],
  ["M9", 492.451, 100.840],
  ["M9", 492.451, 134.840],
  ["M9", 492.451, 136.840],
  ["M9", 492.451, 138.840],
  ["M9", 492.451, 140.840],
  ["M9", 492.451, 142.840],
  ["M9", 492.451, 144.840],
  ["M9", 492.451, 146.840],
  ["M9", 492.451, 148.840],
  ["M9", 492.451, 150.840],
  ["M9", 492.451, 184.840],
  ["M9", 492.451, 186.840],
  ["M9", 492.451, 188.840],
  ["M9", 492.451, 190.840],
  ["M9", 492.451, 192.840],
  ["M9", 492.451, 194.840],
  ["M9", 492.451, 196.840],
  ["M9", 492.451, 198.840],
  ["M9", 492.451, 200.840],
  ["M9", 492.451, 234.840],
  ["M9", 492.451, 236.840],
  ["M9", 492.451, 238.840],
  ["M9", 492.451, 240.840],
  ["M9", 492.451, 242.840],
  ["M9", 492.451, 244.840],
  ["M9", 492.451, 246.840],
  ["M9", 492.451, 248.840],
  ["M9", 492.451, 250.840],
  ["M9", 542.451, 34.840],
  ["M9", 542.451, 36.840],
  ["M9", 542.451, 38.840],
  ["M9", 542.451, 40.840],
  ["M9", 542.451, 42.840],
  ["M9", 542.451, 44.840],
  ["M9", 542.451, 46.840],
  ["M9", 542.451, 48.840],
  ["M9", 542.451, 50.840],
  ["M9", 542.451, 84.840],
  ["M9", 542.451, 86.840],
  ["M9", 542.451, 88.840],
  ["M9", 542.451, 90.840],
  ["M9", 542.451, 92.840],
  ["M9", 542.451, 94.840],
  ["M9", 542.451, 96.840],
  ["M9", 542.451, 98.840],
  ["M9", 542.451, 100.840],
  ["M9", 542.451, 134.840],
  ["M9", 542.451, 136.840],
  ["M9", 542.451, 138.840],
  ["M9", 542.451, 140.840],
  ["M9", 542.451, 142.840],
  ["M9", 542.451, 144.840],
  ["M9", 542.451, 146.840],
  ["M9", 542.451, 148.840],
  ["M9", 542.451, 150.840],
  ["M9", 542.451, 184.840],
  ["M9", 542.451, 186.840],
  ["M9", 542.451, 188.840],
  ["M9", 542.451, 190.840],
  ["M9", 542.451, 192.840],
  ["M9", 542.451, 194.840],
  ["M9", 542.451, 196.840],
  ["M9", 542.451, 198.840],
  ["M9", 542.451, 200.840],
  ["M9", 542.451, 234.840],
  ["M9", 542.451, 236.840],
  ["M9", 542.451, 238.840],
  ["M9", 542.451, 240.840],
  ["M9", 542.451, 242.840],
  ["M9", 542.451, 244.840],
  ["M9", 542.451, 246.840],
  ["M9", 542.451, 248.840],
  ["M9", 542.451, 250.840],
  ["M9", 592.451, 34.840],
  ["M9", 592.451, 36.840],
  ["M9", 592.451, 38.840],
  ["M9", 592.451, 40.840],
  ["M9", 592.451, 42.840],
  ["M9", 592.451, 44.840],
  ["M9", 592.451, 46.840],
  ["M9", 592.451, 48.840],
  ["M9", 592.451, 50.840],
  ["M9", 592.451, 84.840],
  ["M9", 592.451, 86.840],
  ["M9", 592.451, 88.840],
  ["M9", 592.451, 90.840],
  ["M9", 592.451, 92.840],
  ["M9", 592.451, 94.840],
  ["M9", 592.451, 96.840],
  ["M9", 592.451, 98.840],
  ["M9", 592.451, 100.840],
  ["M9", 592.451, 134.840],
  ["M9", 592.451, 136.840],
  ["M9", 592.451, 138.840],
  ["M9", 592.451, 140.840],
  ["M9", 592.451, 142.840],
  ["M9", 592.451, 144.840],
  ["M9", 592.451, 146.840],
  ["M9", 592.451, 148.840],
  ["M9", 592.451, 150.840],
  ["M9", 592.451, 184.840],
  ["M9", 592.451, 186.840],
  ["M9", 592.451, 188.840],
  ["M9", 592.451, 190.840],
  ["M9", 592.451, 192.840],
  ["M9", 592.451, 194.840],
  ["M9", 592.451, 196.840],
  ["M9", 592.451, 198.840],
  ["M9", 592.451, 200.840],
  ["M9", 592.451, 234.840],
  ["M9", 592.451, 236.840],
  ["M9", 592.451, 238.840],
  ["M9", 592.451, 240.840],
  ["M9", 592.451, 242.840],
  ["M9", 592.451, 244.840],
  ["M9", 592.451, 246.840],
  ["M9", 592.451, 248.840],
  ["M9", 592.451, 250.840],
  ["M9", 642.451, 34.840],
  ["M9", 642.451, 36.840],
  ["M9", 642.451, 38.840],
  ["M9", 642.451, 40.840],
  ["M9", 642.451, 42.840],
  ["M9", 642.451, 44.840],
  ["M9", 642.451, 46.840],
  ["M9", 642.451, 48.840],
  ["M9", 642.451, 50.840],
  ["M9", 642.451, 84.840],
  ["M9", 642.451, 86.840],
  ["M9", 642.451, 88.840],
  ["M9", 642.451, 90.840],
  ["M9", 642.451, 92.840],
  ["M9", 642.451, 94.840],
  ["M9", 642.451, 96.840],
  ["M9", 642.451, 98.840],
  ["M9", 642.451, 100.840],
  ["M9", 642.451, 134.840],
  ["M9", 642.451, 136.840],
  ["M9", 642.451, 138.840],
  ["M9", 642.451, 140.840],
  ["M9", 642.451, 142.840],
  ["M9", 642.451, 144.840],
  ["M9", 642.451, 146.840],
  ["M9", 642.451, 148.840],
  ["M9", 642.451, 150.840],
  ["M9", 642.451, 184.840],
  ["M9", 642.451, 186.840],
  ["M9", 642.451, 188.840],
  ["M9", 642.451, 190.840],
  ["M9", 642.451, 192.840],
  ["M9", 642.451, 194.840],
  ["M9", 642.451, 196.840],
  ["M9", 642.451, 198.840],
  ["M9", 642.451, 200.840],
  ["M9", 642.451, 234.840],
  ["M9", 642.451, 236.840],
  ["M9", 642.451, 238.840],
  ["M9", 642.451, 240.840],
  ["M9", 642.451, 242.840],
  ["M9", 642.451, 244.840],
  ["M9", 642.451, 246.840],
  ["M9", 642.451, 248.840],
  ["M9", 642.451, 250.840],
]
sources.VSS = [
  ["M9", 17.451, 9.840],
  ["M9", 17.451, 11.840],
  ["M9", 17.451, 13.840],
  ["M9", 17.451, 15.840],
  ["M9", 17.451, 17.840],
  ["M9", 17.451, 19.840],
  ["M9", 17.451, 21.840],
  ["M9", 17.451, 23.840],
  ["M9", 17.451, 25.840],
  ["M9", 17.451, 59.840],
  ["M9", 17.451, 61.840],
  ["M9", 17.451, 63.840],
  ["M9", 17.451, 65.840],
  ["M9", 17.451, 67.840],
  ["M9", 17.451, 69.840],
  ["M9", 17.451, 71.840],
  ["M9", 17.451, 73.840],
  ["M9", 17.451, 75.840],
  ["M9", 17.451, 109.840],
  ["M9", 17.451, 111.840],
  ["M9", 17.451, 113.840],
  ["M9", 17.451, 115.840],
  ["M9", 17.451, 117.840],
  ["M9", 17.451, 119.840],
  ["M9", 17.451, 121.840],
  ["M9", 17.451, 123.840],
  ["M9", 17.451, 125.840],
  ["M9", 17.451, 159.840],
  ["M9", 17.451, 161.840],
  ["M9", 17.451, 163.840],
  ["M9", 17.451, 165.840],
  ["M9", 17.451, 167.840],
  ["M9", 17.451, 169.840],
  ["M9", 17.451, 171.840],
  ["M9", 17.451, 173.840],
  ["M9", 17.451, 175.840],
  ["M9", 17.451, 209.840],
  ["M9", 17.451, 211.840],
  ["M9", 17.451, 213.840],
  ["M9", 17.451, 215.840],
  ["M9", 17.451, 217.840],
  ["M9", 17.451, 219.840],
  ["M9", 17.451, 221.840],
  ["M9", 17.451, 223.840],
  ["M9", 17.451, 225.840],
  ["M9", 17.451, 259.840],
  ["M9", 17.451, 261.840],
  ["M9", 17.451, 263.840],
  ["M9", 17.451, 265.840],
  ["M9", 17.451, 267.840],
  ["M9", 17.451, 269.840],
  ["M9", 17.451, 271.840],
  ["M9", 17.451, 273.840],
  ["M9", 17.451, 275.840],
  ["M9", 67.451, 9.840],
  ["M9", 67.451, 11.840],
  ["M9", 67.451, 13.840],
  ["M9", 67.451, 15.840],
  ["M9", 67.451, 17.840],
  ["M9", 67.451, 19.840],
  ["M9", 67.451, 21.840],
  ["M9", 67.451, 23.840],
  ["M9", 67.451, 25.840],
  ["M9", 67.451, 59.840],
  ["M9", 67.451, 61.840],
  ["M9", 67.451, 63.840],
  ["M9", 67.451, 65.840],
  ["M9", 67.451, 67.840],
  ["M9", 67.451, 69.840],
  ["M9", 67.451, 71.840],
  ["M9", 67.451, 73.840],
  ["M9", 67.451, 75.840],
  ["M9", 67.451, 109.840],
  ["M9", 67.451, 111.840],
  ["M9", 67.451, 113.840],
  ["M9", 67.451, 115.840],
  ["M9", 67.451, 117.840],
  ["M9", 67.451, 119.840],
  ["M9", 67.451, 121.840],
  ["M9", 67.451, 123.840],
  ["M9", 67.451, 125.840],
  ["M9", 67.451, 159.840],
  ["M9", 67.451, 161.840],
  ["M9", 67.451, 163.840],
  ["M9", 67.451, 165.840],
  ["M9", 67.451, 167.840],
  ["M9", 67.451, 169.840],
  ["M9", 67.451, 171.840],
  ["M9", 67.451, 173.840],
  ["M9", 67.451, 175.840],
  ["M9", 67.451, 209.840],
  ["M9", 67.451, 211.840],
  ["M9", 67.451, 213.840],
  ["M9", 67.451, 215.840],
  ["M9", 67.451, 217.840],
  ["M9", 67.451, 219.840],
  ["M9", 67.451, 221.840],
  ["M9", 67.451, 223.840],
  ["M9", 67.451, 225.840],
  ["M9", 67.451, 259.840],
  ["M9", 67.451, 261.840],
  ["M9", 67.451, 263.840],
  ["M9", 67.451, 265.840],
  ["M9", 67.451, 267.840],
  ["M9", 67.451, 269.840],
  ["M9", 67.451, 271.840],
  ["M9", 67.451, 273.840],
  ["M9", 67.451, 275.840],
  ["M9", 117.451, 9.840],
  ["M9", 117.451, 11.840],
  ["M9", 117.451, 13.840],
  ["M9", 117.451, 15.840],
  ["M9", 117.451, 17.840],
  ["M9", 117.451, 19.840],
  ["M9", 117.451, 21.840],
  ["M9", 117.451, 23.840],
  ["M9", 117.451, 25.840],
  ["M9", 117.451, 59.840],
  ["M9", 117.451, 61.840],
  ["M9", 117.451, 63.840],
  ["M9", 117.451, 65.840],
  ["M9", 117.451, 67.840],
  ["M9", 117.451, 69.840],
  ["M9", 117.451, 71.840],
  ["M9", 117.451, 73.840],
  ["M9", 117.451, 75.840],
  ["M9", 117.451, 109.840],
  ["M9", 117.451, 111.840],
  ["M9", 117.451, 113.840],
  ["M9", 117.451, 115.840],
  ["M9", 117.451, 117.840],
  ["M9", 117.451, 119.840],
  ["M9", 117.451, 121.840],
  ["M9", 117.451, 123.840],
  ["M9", 117.451, 125.840],
  ["M9", 117.451, 159.840],
  ["M9", 117.451, 161.840],
  ["M9", 117.451, 163.840],
  ["M9", 117.451, 165.840],
  ["M9", 117.451, 167.840],
  ["M9", 117.451, 169.840],
  ["M9", 117.451, 171.840],
  ["M9", 117.451, 173.840],
  ["M9", 117.451, 175.840],
  ["M9", 117.451, 209.840],
  ["M9", 117.451, 211.840],
  ["M9", 117.451, 213.840],
  ["M9", 117.451, 215.840],
  ["M9", 117.451, 217.840],
  ["M9", 117.451, 219.840],
  ["M9", 117.451, 221.840],
  ["M9", 117.451, 223.840],
  ["M9", 117.451, 225.840],
  ["M9", 117.451, 259.840],
  ["M9", 117.451, 261.840],
  ["M9", 117.451, 263.840],
  ["M9", 117.451, 265.840],
  ["M9", 117.451, 267.840],
  ["M9", 117.451, 269.840],
  ["M9", 117.451, 271.840],
  ["M9", 117.451, 273.840],
  ["M9", 117.451, 275.840],
  ["M9", 167.451, 9.840],
  ["M9", 167.451, 11.840],
  ["M9", 167.451, 13.840],
  ["M9", 167.451, 15.840],
  ["M9", 167.451, 17.840],
  ["M9", 167.451, 19.840],
  ["M9", 167.451, 21.840],
  ["M9", 167.451, 23.840],
  ["M9", 167.451, 25.840],
  ["M9", 167.451, 59.840],
  ["M9", 167.451, 61.840],
  ["M9", 167.451, 63.840],
  ["M9", 167.451, 65.840],
  ["M9", 167.451, 67.840],
  ["M9", 167.451, 69.840],
  ["M9", 167.451, 71.840],
  ["M9", 167.451, 73.840],
  ["M9", 167.451, 75.840],
  ["M9", 167.451, 109.840],
  ["M9", 167.451, 111.840],
  ["M9", 167.451, 113.840],
  ["M9", 167.451, 115.840],
  ["M9", 167.451, 117.840],
  ["M9", 167.451, 119.840],
  ["M9", 167.451, 121.840],
  ["M9", 167.451, 123.840],
  ["M9", 167.451, 125.840],
  ["M9", 167.451, 159.840],
  ["M9", 167.451, 161.840],
  ["M9", 167.451, 163.840],
  ["M9", 167.451, 165.840],
  ["M9", 167.451, 167.840],
  ["M9", 167.451, 169.840],
  ["M9", 167.451, 171.840],
  ["M9", 167.451, 173.840],
  ["M9", 167.451, 175.840],
  ["M9", 167.451, 209.840],
  ["M9", 167.451, 211.840],
  ["M9", 167.451, 213.840],
  ["M9", 167.451, 215.840],
  ["M9", 167.451, 217.840],
  ["M9", 167.451, 219.840],
  ["M9", 167.451, 221.840],
  ["M9", 167.451, 223.840],
  ["M9", 167.451, 225.840],
  ["M9", 167.451, 259.840],
  ["M9", 167.451, 261.840],
  ["M9", 167.451, 263.840],
  ["M9", 167.451, 265.840],
  ["M9", 167.451, 267.840],
  ["M9", 167.451, 269.840],
  ["M9", 167.451, 271.840],
  ["M9", 167.451, 273.840],
  ["M9", 167.451, 275.840],
  ["M9", 217.451, 9.840],
  ["M9", 217.451, 11.840],
  ["M9", 217.451, 13.840],
  ["M9", 217.451, 15.840],
  ["M9", 217.451, 17.840],
  ["M9", 217.451, 19.840],
  ["M9", 217.451, 21.840],
  ["M9", 217.451, 23.840],
  ["M9", 217.451, 25.840],
  ["M9", 217.451, 59.840],
  ["M9", 217.451, 61.840],
  ["M9", 217.451, 63.840],
  ["M9", 217.451, 65.840],
  ["M9", 217.451, 67.840],
  ["M9", 217.451, 69.840],
  ["M9", 217.451, 71.840],
  ["M9", 217.451, 73.840],
  ["M9", 217.451, 75.840],
  ["M9", 217.451, 109.840],
  ["M9", 217.451, 111.840],
  ["M9", 217.451, 113.840],
  ["M9", 217.451, 115.840],
  ["M9", 217.451, 117.840],
  ["M9", 217.451, 119.840],
  ["M9", 217.451, 121.840],
  ["M9", 217.451, 123.840],
  ["M9", 217.451, 125.840],
  ["M9", 217.451, 159.840],
  ["M9", 217.451, 161.840],
  ["M9", 217.451, 163.840],
  ["M9", 217.451, 165.840],
  ["M9", 217.451, 167.840],
  ["M9", 217.451, 169.840],
  ["M9", 217.451, 171.840],
  ["M9", 217.451, 173.840],
  ["M9", 217.451, 175.840],
  ["M9", 217.451, 209.840],
  ["M9", 217.451, 211.840],
  ["M9", 217.451, 213.840],
  ["M9", 217.451, 215.840],
  ["M9", 217.451, 217.840],
  ["M9", 217.451, 219.840],
  ["M9", 217.451, 221.840],
  ["M9", 217.451, 223.840],
  ["M9", 217.451, 225.840],
  ["M9", 217.451, 259.840],
  ["M9", 217.451, 261.840],
  ["M9", 217.451, 263.840],
  ["M9", 217.451, 265.840],
  ["M9", 217.451, 267.840],
  ["M9", 217.451, 269.840],
  ["M9", 217.451, 271.840],
  ["M9", 217.451, 273.840],
  ["M9", 217.451, 275.840],
  ["M9", 267.451, 9.840],
  ["M9", 267.451, 11.840],
  ["M9", 267.451, 13.840],
  ["M9", 267.451, 15.840],
  ["M9", 267.451, 17.840],
  ["M9", 267.451, 19.840],
  ["M9", 267.451, 21.840],
  ["M9", 267.451, 23.840],
  ["M9", 267.451, 25.840],
  ["M9", 267.451, 59.840],
  ["M9", 267.451, 61.840],
  ["M9", 267.451, 63.840],
  ["M9", 267.451, 65.840],
  ["M9", 267.451, 67.840],
  ["M9", 267.451, 69.840],
  ["M9", 267.451, 71.840],
  ["M9", 267.451, 73.840],
  ["M9", 267.451, 75.840],
  ["M9", 267.451, 109.840],
  ["M9", 267.451, 111.840],
  ["M9", 267.451, 113.840],
  ["M9", 267.451, 115.840],
  ["M9", 267.451, 117.840],
  ["M9", 267.451, 119.840],
  ["M9", 267.451, 121.840],
  ["M9", 267.451, 123.840],
  ["M9", 267.451, 125.840],
  ["M9", 267.451, 159.840],
  ["M9", 267.451, 161.840],
  ["M9", 267.451, 163.840],
  ["M9", 267.451, 165.840],
  ["M9", 267.451, 167.840],
  ["M9", 267.451, 169.840],
  ["M9", 267.451, 171.840],
  ["M9", 267.451, 173.840],
  ["M9", 267.451, 175.840],
  ["M9", 267.451, 209.840],
  ["M9", 267.451, 211.840],
  ["M9", 267.451, 213.840],
  ["M9", 267.451, 215.840],
  ["M9", 267.451, 217.840],
  ["M9", 267.451, 219.840],
  ["M9", 267.451, 221.840],
  ["M9", 267.451, 223.840],
  ["M9", 267.451, 225.840],
  ["M9", 267.451, 259.840],
  ["M9", 267.451, 261.840],
  ["M9", 267.451, 263.840],
  ["M9", 267.451, 265.840],
  ["M9", 267.451, 267.840],
  ["M9", 267.451, 269.840],
  ["M9", 267.451, 271.840],
  ["M9", 267.451, 273.840],
  ["M9", 267.451, 275.840],
  ["M9", 317.451, 9.840],
  ["M9", 317.451, 11.840],
  ["M9", 317.451, 13.840],
  ["M9", 317.451, 15.840],
  ["M9", 317.451, 17.840],
  ["M9", 317.451, 19.840],
  ["M9", 317.451, 21.840],
  ["M9", 317.451, 23.840],
  ["M9", 317.451, 25.840],
  ["M9", 317.451, 59.840],
  ["M9", 317.451, 61.840],
  ["M9", 317.451, 63.840],
  ["M9", 317.451, 65.840],
  ["M9", 317.451, 67.840],
  ["M9", 317.451, 69.840],
  ["M9", 317.451, 71.840],
  ["M9", 317.451, 73.840],
  ["M9", 317.451, 75.840],
  ["M9", 317.451, 109.840],
  ["M9", 317.451, 111.840],
  ["M9", 317.451, 113.840],
  ["M9", 317.451, 115.840],
  ["M9", 317.451, 117.840],
  ["M9", 317.451, 119.840],
  ["M9", 317.451, 121.840],
  ["M9", 317.451, 123.840],
  ["M9", 317.451, 125.840],
  ["M9", 317.451, 159.840],
  ["M9", 317.451, 161.840],
  ["M9", 317.451, 163.840],
  ["M9", 317.451, 165.840],
  ["M9", 317.451, 167.840],
  ["M9", 317.451, 169.840],
  ["M9", 317.451, 171.840],
  ["M9", 317.451, 173.840],
  ["M9", 317.451, 175.840],
  ["M9", 317.451, 209.840],
  ["M9", 317.451, 211.840],
  ["M9", 317.451, 213.840],
  ["M9", 317.451, 215.840],
  ["M9", 317.451, 217.840],
  ["M9", 317.451, 219.840],
  ["M9", 317.451, 221.840],
  ["M9", 317.451, 223.840],
  ["M9", 317.451, 225.840],
  ["M9", 317.451, 259.840],
  ["M9", 317.451, 261.840],
  ["M9", 317.451, 263.840],
  ["M9", 317.451, 265.840],
  ["M9", 317.451, 267.840],
  ["M9", 317.451, 269.840],
  ["M9", 317.451, 271.840],
  ["M9", 317.451, 273.840],
  ["M9", 317.451, 275.840],
  ["M9", 367.451, 9.840],
  ["M9", 367.451, 11.840],
  ["M9", 367.451, 13.840],
  ["M9", 367.451, 15.840],
  ["M9", 367.451, 17.840],
  ["M9", 367.451, 19.840],
  ["M9", 367.451, 21.840],
  ["M9", 367.451, 23.840],
  ["M9", 367.451, 25.840],
  ["M9", 367.451, 59.840],
  ["M9", 367.451, 61.840],
  ["M9", 367.451, 63.840],
  ["M9", 367.451, 65.840],
  ["M9", 367.451, 67.840],
  ["M9", 367.451, 69.840],
  ["M9", 367.451, 71.840],
  ["M9", 367.451, 73.840],
  ["M9", 367.451, 75.840],
  ["M9", 367.451, 109.840],
  ["M9", 367.451, 111.840],
  ["M9", 367.451, 113.840],
  ["M9", 367.451, 115.840],
  ["M9", 367.451, 117.840],
  ["M9", 367.451, 119.840],
  ["M9", 367.451, 121.840],
  ["M9", 367.451, 123.840],
  ["M9", 367.451, 125.840],
  ["M9", 367.451, 159.840],
  ["M9", 367.451, 161.840],
  ["M9", 367.451, 163.840],
  ["M9", 367.451, 165.840],
  ["M9", 367.451, 167.840],
  ["M9", 367.451, 169.840],
  ["M9", 367.451, 171.840],
  ["M9", 367.451, 173.840],
  ["M9", 367.451, 175.840],
  ["M9", 367.451, 209.840],
  ["M9", 367.451, 211.840],
  ["M9", 367.451, 213.840],
  ["M9", 367.451, 215.840],
  ["M9", 367.451, 217.840],
  ["M9", 367.451, 219.840],
  ["M9", 367.451, 221.840],
  ["M9", 367.451, 223.840],
  ["M9", 367.451, 225.840],
  ["M9", 367.451, 259.840],
  ["M9", 367.451, 261.840],
  ["M9", 367.451, 263.840],
  ["M9", 367.451, 265.840],
  ["M9", 367.451, 267.840],
  ["M9", 367.451, 269.840],
  ["M9", 367.451, 271.840],
  ["M9", 367.451, 273.840],
  ["M9", 367.451, 275.840],
  ["M9", 417.451, 9.840],
  ["M9", 417.451, 11.840],
  ["M9", 417.451, 13.840],
  ["M9", 417.451, 15.840],
  ["M9", 417.451, 17.840],
  ["M9", 417.451, 19.840],
  ["M9", 417.451, 21.840],
  ["M9", 417.451, 23.840],
  ["M9", 417.451, 25.840],
  ["M9", 417.451, 59.840],
  ["M9", 417.451, 61.840],
  ["M9", 417.451, 63.840],
  ["M9", 417.451, 65.840],
  ["M9", 417.451, 67.840],
  ["M9", 417.451, 69.840],
  ["M9", 417.451, 71.840],
  ["M9", 417.451, 73.840],
  ["M9", 417.451, 75.840],
  ["M9", 417.451, 109.840],
  ["M9", 417.451, 111.840],
  ["M9", 417.451, 113.840],
  ["M9", 417.451, 115.840],
  ["M9", 417.451, 117.840],
  ["M9", 417.451, 119.840],
  ["M9", 417.451, 121.840],
  ["M9", 417.451, 123.840],
  ["M9", 417.451, 125.840],
  ["M9", 417.451, 159.840],
  ["M9", 417.451, 161.840],
  ["M9", 417.451, 163.840],
  ["M9", 417.451, 165.840],
  ["M9", 417.451, 167.840],
  ["M9", 417.451, 169.840],
  ["M9", 417.451, 171.840],
  ["M9", 417.451, 173.840],
  ["M9", 417.451, 175.840],
  ["M9", 417.451, 209.840],
  ["M9", 417.451, 211.840],
  ["M9", 417.451, 213.840],
  ["M9", 417.451, 215.840],
  ["M9", 417.451, 217.840],
  ["M9", 417.451, 219.840],
  ["M9", 417.451, 221.840],
  ["M9", 417.451, 223.840],
  ["M9", 417.451, 225.840],
  ["M9", 417.451, 259.840],
  ["M9", 417.451, 261.840],
  ["M9", 417.451, 263.840],
  ["M9", 417.451, 265.840],
  ["M9", 417.451, 267.840],
  ["M9", 417.451, 269.840],
  ["M9", 417.451, 271.840],
  ["M9", 417.451, 273.840],
  ["M9", 417.451, 275.840],
  ["M9", 467.451, 9.840],
  ["M9", 467.451, 11.840],
  ["M9", 467.451, 13.840],
  ["M9", 467.451, 15.840],
  ["M9", 467.451, 17.840],
  ["M9", 467.451, 19.840],
  ["M9", 467.451, 21.840],
  ["M9", 467.451, 23.840],
  ["M9", 467.451, 25.840],
  ["M9", 467.451, 59.840],
  ["M9", 467.451, 61.840],
  ["M9", 467.451, 63.840],
  ["M9", 467.451, 65.840],
  ["M9", 467.451, 67.840],
  ["M9", 467.451, 69.840],
  ["M9", 467.451, 71.840],
  ["M9", 467.451, 73.840],
  ["M9", 467.451, 75.840],
  ["M9", 467.451, 109.840],
  ["M9", 467.451, 111.840],
  ["M9", 467.451, 113.840],
  ["M9", 467.451, 115.840],
  ["M9", 467.451, 117.840],
  ["M9", 467.451, 119.840],
  ["M9", 467.451, 121.840],
  ["M9", 467.451, 123.840],
  ["M9", 467.451, 125.840],
  ["M9", 467.451, 159.840],
  ["M9", 467.451, 161.840],
  ["M9", 467.451, 163.840],
  ["M9", 467.451, 165.840],
  ["M9", 467.451, 167.840],
  ["M9", 467.451, 169.840],
  ["M9", 467.451, 171.840],
  ["M9", 467.451, 173.840],
  ["M9", 467.451, 175.840],
  ["M9", 467.451, 209.840],
  ["M9", 467.451, 211.840],
  ["M9", 467.451, 213.840],
  ["M9", 467.451, 215.840],
  ["M9", 467.451, 217.840],
  ["M9", 467.451, 219.840],
  ["M9", 467.451, 221.840],
  ["M9", 467.451, 223.840],
  ["M9", 467.451, 225.840],
  ["M9", 467.451, 259.840],
  ["M9", 467.451, 261.840],
  ["M9", 467.451, 263.840],
  ["M9", 467.451, 265.840],
  ["M9", 467.451, 267.840],
  ["M9", 467.451, 269.840],
  ["M9", 467.451, 271.840],
  ["M9", 467.451, 273.840],
  ["M9", 467.451, 275.840],
  ["M9", 517.451, 9.840],
  ["M9", 517.451, 11.840],
  ["M9", 517.451, 13.840],
  ["M9", 517.451, 15.840],
  ["M9", 517.451, 17.840],
  ["M9", 517.451, 19.840],
  ["M9", 517.451, 21.840],
  ["M9", 517.451, 23.840],
  ["M9", 517.451, 25.840],
  ["M9", 517.451, 59.840],
  ["M9", 517.451, 61.840],
  ["M9", 517.451, 63.840],
  ["M9", 517.451, 65.840],
  ["M9", 517.451, 67.840],
  ["M9", 517.451, 69.840],
  ["M9", 517.451, 71.840],
  ["M9", 517.451, 73.840],
  ["M9", 517.451, 75.840],
  ["M9", 517.451, 109.840],
  ["M9", 517.451, 111.840],
  ["M9", 517.451, 113.840],
  ["M9", 517.451, 115.840],
  ["M9", 517.451, 117.840],
  ["M9", 517.451, 119.840],
  ["M9", 517.451, 121.840],
  ["M9", 517.451, 123.840],
  ["M9", 517.451, 125.840],
  ["M9", 517.451, 159.840],
  ["M9", 517.451, 161.840],
  ["M9", 517.451, 163.840],
  ["M9", 517.451, 165.840],
  ["M9", 517.451, 167.840],
  ["M9", 517.451, 169.840],
  ["M9", 517.451, 171.840],
  ["M9", 517.451, 173.840],
  ["M9", 517.451, 175.840],
  ["M9", 517.451, 209.840],
  ["M9", 517.451, 211.840],
  ["M9", 517.451, 213.840],
  ["M9", 517.451, 215.840],
  ["M9", 517.451, 217.840],
  ["M9", 517.451, 219.840],
  ["M9", 517.451, 221.840],
  ["M9", 517.451, 223.840],
  ["M9", 517.451, 225.840],
  ["M9", 517.451, 259.840],
  ["M9", 517.451, 261.840],
  ["M9", 517.451, 263.840],
  ["M9", 517.451, 265.840],
  ["M9", 517.451, 267.840],
  ["M9", 517.451, 269.840],
  ["M9", 517.451, 271.840],
  ["M9", 517.451, 273.840],
  ["M9", 517.451, 275.840],
  ["M9", 567.451, 9.840],
  ["M9", 567.451, 11.840],
  ["M9", 567.451, 13.840],
  ["M9", 567.451, 15.840],
  ["M9", 567.451, 17.840],
  ["M9", 567.451, 19.840],
  ["M9", 567.451, 21.840],
  ["M9", 567.451, 23.840],
  ["M9", 567.451, 25.840],
  ["M9", 567.451, 59.840],
  ["M9", 567.451, 61.840],
  ["M9", 567.451, 63.840],
  ["M9", 567.451, 65.840],
  ["M9", 567.451, 67.840],
  ["M9", 567.451, 69.840],
  ["M9", 567.451, 71.840],
  ["M9", 567.451, 73.840],
  ["M9", 567.451, 75.840],
  ["M9", 567.451, 109.840],
  ["M9", 567.451, 111.840],
  ["M9", 567.451, 113.840],
  ["M9", 567.451, 115.840],
  ["M9", 567.451, 117.840],
  ["M9", 567.451, 119.840],
  ["M9", 567.451, 121.840],
  ["M9", 567.451, 123.840],
  ["M9", 567.451, 125.840],
  ["M9", 567.451, 159.840],
  ["M9", 567.451, 161.840],
  ["M9", 567.451, 163.840],
  ["M9", 567.451, 165.840],
  ["M9", 567.451, 167.840],
  ["M9", 567.451, 169.840],
  ["M9", 567.451, 171.840],
  ["M9", 567.451, 173.840],
  ["M9", 567.451, 175.840],
  ["M9", 567.451, 209.840],
  ["M9", 567.451, 211.840],
  ["M9", 567.451, 213.840],
  ["M9", 567.451, 215.840],
  ["M9", 567.451, 217.840],
  ["M9", 567.451, 219.840],
  ["M9", 567.451, 221.840],
  ["M9", 567.451, 223.840],
  ["M9", 567.451, 225.840],
  ["M9", 567.451, 259.840],
  ["M9", 567.451, 261.840],
  ["M9", 567.451, 263.840],
  ["M9", 567.451, 265.840],
  ["M9", 567.451, 267.840],
  ["M9", 567.451, 269.840],
  ["M9", 567.451, 271.840],
  ["M9", 567.451, 273.840],
  ["M9", 567.451, 275.840],
  ["M9", 617.451, 9.840],
  ["M9", 617.451, 11.840],
  ["M9", 617.451, 13.840],
  ["M9", 617.451, 15.840],
  ["M9", 617.451, 17.840],
  ["M9", 617.451, 19.840],
  ["M9", 617.451, 21.840],
  ["M9", 617.451, 23.840],
  ["M9", 617.451, 25.840],
  ["M9", 617.451, 59.840],
  ["M9", 617.451, 61.840],
  ["M9", 617.451, 63.840],
  ["M9", 617.451, 65.840],
  ["M9", 617.451, 67.840],
  ["M9", 617.451, 69.840],
  ["M9", 617.451, 71.840],
  ["M9", 617.451, 73.840],
  ["M9", 617.451, 75.840],
  ["M9", 617.451, 109.840],
  ["M9", 617.451, 111.840],
  ["M9", 617.451, 113.840],
  ["M9", 617.451, 115.840],
  ["M9", 617.451, 117.840],
  ["M9", 617.451, 119.840],
  ["M9", 617.451, 121.840],
  ["M9", 617.451, 123.840],
  ["M9", 617.451, 125.840],
  ["M9", 617.451, 159.840],
  ["M9", 617.451, 161.840],
  ["M9", 617.451, 163.840],
  ["M9", 617.451, 165.840],
  ["M9", 617.451, 167.840],
  ["M9", 617.451, 169.840],
  ["M9", 617.451, 171.840],
  ["M9", 617.451, 173.840],
  ["M9", 617.451, 175.840],
  ["M9", 617.451, 209.840],
  ["M9", 617.451, 211.840],
  ["M9", 617.451, 213.840],
  ["M9", 617.451, 215.840],
  ["M9", 617.451, 217.840],
  ["M9", 617.451, 219.840],
  ["M9", 617.451, 221.840],
  ["M9", 617.451, 223.840],
  ["M9", 617.451, 225.840],
  ["M9", 617.451, 259.840],
  ["M9", 617.451, 261.840],
  ["M9", 617.451, 263.840],
  ["M9", 617.451, 265.840],
  ["M9", 617.451, 267.840],
  ["M9", 617.451, 269.840],
  ["M9", 617.451, 271.840],
  ["M9", 617.451, 273.840],
  ["M9", 617.451, 275.840],
  ["M9", 667.451, 9.840],
  ["M9", 667.451, 11.840],
  ["M9", 667.451, 13.840],
  ["M9", 667.451, 15.840],
  ["M9", 667.451, 17.840],
  ["M9", 667.451, 19.840],
  ["M9", 667.451, 21.840],
  ["M9", 667.451, 23.840],
  ["M9", 667.451, 25.840],
  ["M9", 667.451, 59.840],
  ["M9", 667.451, 61.840],
  ["M9", 667.451, 63.840],
  ["M9", 667.451, 65.840],
  ["M9", 667.451, 67.840],
  ["M9", 667.451, 69.840],
  ["M9", 667.451, 71.840],
  ["M9", 667.451, 73.840],
  ["M9", 667.451, 75.840],
  ["M9", 667.451, 109.840],
  ["M9", 667.451, 111.840],
  ["M9", 667.451, 113.840],
  ["M9", 667.451, 115.840],
  ["M9", 667.451, 117.840],
  ["M9", 667.451, 119.840],
  ["M9", 667.451, 121.840],
  ["M9", 667.451, 123.840],
  ["M9", 667.451, 125.840],
  ["M9", 667.451, 159.840],
  ["M9", 667.451, 161.840],
  ["M9", 667.451, 163.840],
  ["M9", 667.451, 165.840],
  ["M9", 667.451, 167.840],
  ["M9", 667.451, 169.840],
  ["M9", 667.451, 171.840],
  ["M9", 667.451, 173.840],
  ["M9", 667.451, 175.840],
  ["M9", 667.451, 209.840],
  ["M9", 667.451, 211.840],
  ["M9", 667.451, 213.840],
  ["M9", 667.451, 215.840],
  ["M9", 667.451, 217.840],
  ["M9", 667.451, 219.840],
  ["M9", 667.451, 221.840],
  ["M9", 667.451, 223.840],
  ["M9", 667.451, 225.840],
  ["M9", 667.451, 259.840],
  ["M9", 667.451, 261.840],
  ["M9", 667.451, 263.840],
  ["M9", 667.451, 265.840],
  ["M9", 667.451, 267.840],
  ["M9", 667.451, 269.840],
  ["M9", 667.451, 271.840],
  ["M9", 667.451, 273.840],
  ["M9", 667.451, 275.840],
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
