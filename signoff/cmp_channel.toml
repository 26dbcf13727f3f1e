include = "signoff/cmp_channel.limits.toml"
design = "designs/cmp_channel.json"

[files]
synth = "build/cmp_channel/results/1_2_yosys.v"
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
name = "mb_wr_limit*"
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

# mb_wr_next goes to the writer's flip-flops across the die, not to the bank, and binds before mb_wr_*
[[timing.port]]
name = "mb_wr_next"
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
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# held functional pins change only from 2 to 3 ns after the rising edge of the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 3.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one after the last flip-flop of each clock tree in a chain and one at each chain end"

# points that no input reaches at MERGE_WIDTH 2 or under the ring host's one-packet rule
[[coverage.exclude]]
module = "local_decoder"
text = ["else if (place_second) begin"]
reason = "at MERGE_WIDTH 2 a chunk that is still open after its first pixel holds that one pixel, so a second pixel placed with it always ends the chunk and the count never grows by two"

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (!acknowledge_ring) begin"]
reason = "the host sends a packet only after the previous one has come back round all nine nodes, at least 7 ring cycles each, while a node's acknowledge falls within 4 ring cycles of its send, so a node never decides with its acknowledge still high"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_chan_regs.u_ring_node.acknowledge", "u_chan_regs.u_ring_node.request_ring", "u_rx_fifo.write_gray"]
gated_by = ["u_rx_fifo.link_waiting", "u_rx_fifo.u_rx_cleared_sync.stages[0]"]
reason = "ring request and acknowledge of the register handshake, and the Gray write pointer of the elastic buffer, each through a cmp_sync. The pointer's synchronizer is cleared by the link reset, which after both resets end is held until the write side's cleared flag has crossed"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage1", "u_rx_reset_core_sync.stage1"]
modes = ["func"]
reason = "the link reset pin, asserted asynchronously and synchronized in the rx_clk domain, and in the core_clk domain so that a stopped rx_clk cannot hide it from the read side"

[[crossing]]
scheme = "reset"
from = ["u_chan_regs.u_ring_node.core_running", "u_chan_regs.u_ring_node.ring_running", "u_rx_fifo.link_reset_held", "u_rx_fifo.rx_cleared"]
modes = ["func"]
reason = "each end of a crossing takes its own synchronized copy of the other domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].entry_data"]
to = ["u_rx_fifo.out_data", "u_rx_fifo.out_first"]
reason = "elastic-buffer words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_chan_regs.u_ring_node.packet"]
to = ["u_chan_regs.u_ring_node.request_address", "u_chan_regs.u_ring_node.request_broadcast", "u_chan_regs.u_ring_node.request_data", "u_chan_regs.u_ring_node.request_write"]
reason = "register address and data held on ring_clk until the synchronized request is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_chan_regs.u_ring_node.response_data_held", "u_chan_regs.u_ring_node.response_error_held"]
to = ["u_chan_regs.u_ring_node.packet"]
reason = "read data and error held on core_clk until the synchronized acknowledge takes them into the ring packet"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["scan_out"]
reason = "the last lockup latch of a chain to its port; the port is read only in shift mode, where every tree runs on core_clk"

[[timing.offset]]
name = ["u_rx_capture.capture_rise_*", "u_rx_capture.capture_fall_*", "scan_lockup_*"]
reason = "the 34 lane capture flops hang on their own short branch of the rx_clk tree at the south pins, and each lane is padded to that branch's latency, so they are clocked apart from the elastic buffer's write side for pin timing; chain 0's lockup latch shares their branch"

[[allow]]
what = "unread_input"
names = ["lb_rd_data[56]", "lb_rd_data[57]", "lb_rd_data[58]", "lb_rd_data[59]", "lb_rd_data[60]", "lb_rd_data[61]", "lb_rd_data[62]", "lb_rd_data[63]", "lb_rd_data[120]", "lb_rd_data[121]", "lb_rd_data[122]", "lb_rd_data[123]", "lb_rd_data[124]", "lb_rd_data[125]", "lb_rd_data[126]", "lb_rd_data[127]"]
reason = "bits 63:56 of each 64-bit slot of a local word are zero and ignored (interface specification, Local words)"

# the workload run with the ring at its signed-off period, judged over the drain window it prints
[power]
workload = "test=workload +ring_ns=10"
from_ns = "drain_from_ns"
to_ns = "drain_to_ns"
