source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test and scan enables are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer does not carry test_mode through the and-or cell of a clock mux, so without this core_clk would also
# clock the rx and ring registers. The arc from the core_clk input is cut while test_mode is 0.
set_disable_timing -from A1 -to Y [get_cells {u_rx_clock_mux.u_mux u_ring_clock_mux.u_mux}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 2.0 [all_outputs]

# peer link on both edges, against the forwarded clock pin
set link_inputs [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -max 350 $link_inputs
set_input_delay -clock rx_clk -min 150 $link_inputs
set_input_delay -clock rx_clk -clock_fall -max 350 -add_delay $link_inputs
set_input_delay -clock rx_clk -clock_fall -min 150 -add_delay $link_inputs

# core_clk north port, from the mean register arrival
set core_clock [at_mean_arrival core_clk]
set bank_read [get_ports {lb_rd_data[*]}]
set_input_delay {*}$core_clock -max 450 $bank_read
set_input_delay {*}$core_clock -min 0 $bank_read
set core_inputs [get_ports {core_rst_n lb_wr_ptr[*] mb_wr_limit[*] tile_grant}]
set_input_delay {*}$core_clock -max 300 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set bank_requests [get_ports {lb_rd_en lb_rd_addr[*] mb_wr_en mb_wr_addr[*] mb_wr_data[*]}]
set_output_delay {*}$core_clock -max 600 $bank_requests
set_output_delay {*}$core_clock -min 0 $bank_requests
set core_outputs [get_ports {lb_rd_ptr[*] tile_done tile_id[*]}]
set_output_delay {*}$core_clock -max 300 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# the write announcement crosses the die to the writer's request hold
set_output_delay {*}$core_clock -max 600 [get_ports mb_wr_next]
set_output_delay {*}$core_clock -min 0 [get_ports mb_wr_next]

# credit pulses leave straight through the south edge to the top's pin
set_output_delay {*}$core_clock -max 550 [get_ports rx_credit]
set_output_delay {*}$core_clock -min 0 [get_ports rx_credit]

# ring_clk west and east ports
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports keep a budget in functional operation, where scan_en keeps them off the data path.
# Each chain ends on a lockup latch that opens in the second half of the cycle, so scan_out
# leaves about half a period late and the neighbour's scan_in takes the larger share.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -max 700 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max 300 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# chain 0 holds only the falling-edge capture flops, so its ports count from the falling edge
# of rx_clk
set rx_clock_fall [at_mean_arrival rx_clk]
set_input_delay {*}$rx_clock_fall -clock_fall -max 700 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_clock_fall -clock_fall -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_clock_fall -clock_fall -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_clock_fall -clock_fall -min 0 [get_ports {scan_out[0]}]

# the link reset is asynchronous at the pin and synchronized in both the rx_clk and the core_clk domain
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# rx_clk to core_clk: the Gray write pointer and the cleared flag, each through cmp_sync
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core_clk to rx_clk: the link reset copy through cmp_sync
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ring_clk to core_clk: register request with held address and data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core_clk to ring_clk: acknowledge with held read data
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
