source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach channel {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk_$channel -period 1000 [get_ports rx_clk_$channel]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have typical views only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# test and scan enables are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer does not carry test_mode through the and-or cell of a clock mux, so without this core_clk would also
# clock the rx and ring registers. The arc from the core_clk input is cut while test_mode is 0.
set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 2.0 [all_outputs]

# peer links on both edges, against each forwarded clock pin
foreach channel {0 1 2 3 4 5 6 7} {
    set link_inputs [get_ports "rx_data_${channel}\[*\] rx_frame_$channel"]
    set_input_delay -clock rx_clk_$channel -max 350 $link_inputs
    set_input_delay -clock rx_clk_$channel -min 150 $link_inputs
    set_input_delay -clock rx_clk_$channel -clock_fall -max 350 -add_delay $link_inputs
    set_input_delay -clock rx_clk_$channel -clock_fall -min 150 -add_delay $link_inputs
}

# local spans, from the mean register arrival
set core_clock [at_mean_arrival core_clk]
set span_inputs [get_ports {ls_valid ls_data[*]}]
set_input_delay {*}$core_clock -max 450 $span_inputs
set_input_delay {*}$core_clock -min 0 $span_inputs
set_output_delay {*}$core_clock -max 450 [get_ports ls_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ls_ready]

# fabric write port
set fabric_inputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set_input_delay {*}$core_clock -max 500 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set fabric_outputs [get_ports {axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready}]
set_output_delay {*}$core_clock -max 500 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# credits to the link transmitter, which counts them on core_clk
set credit_outputs [get_ports {rx_credit_*}]
set_output_delay {*}$core_clock -max 500 $credit_outputs
set_output_delay {*}$core_clock -min 0 $credit_outputs

# register ring
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports keep a budget in functional operation, where scan_en keeps them off the data path
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Chain 0 runs through each partition's rx flops. scan_en holds the chains in functional
# operation, but the partition's timing model cannot show that, so its chain 0 pins appear as
# paths into and out of rx_clk_N, from the scan_in port, across the channels and to the scan_out
# port. They are bounded like crossings, by the 10 ns shift period in which alone they exist.
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_chan*/scan_in[0]}]
set_false_path -hold -to [get_pins {u_chan*/scan_in[0]}]

# Chains 1 to 3 leave u_chan7 from the partition's end lockup latches, which open on the falling
# edge (chain 3 on ring_clk), so in functional operation scan_out[3:1] would get half a period to
# cross the die to the west pins, and chain 0 leaves from rx_clk_7. The tester samples scan_out
# only while it shifts, with scan_en high and the 10 ns period, so these ports are bounded by that
# period.
set_max_delay 10000 -ignore_clock_latency -through [get_pins {u_chan7/scan_out[*]}]
set_false_path -hold -through [get_pins {u_chan7/scan_out[*]}]

# Resets are asynchronous at the pins and synchronized in their own domains. core_rst_n also
# holds axi_awvalid and axi_wvalid low through a gate at each port, as the fabric's ARESETn; that
# path keeps the ports' 500 ps output budget inside the same bound.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach channel {0 1 2 3 4 5 6 7} {
    set_input_delay -clock rx_clk_$channel 0 [get_ports rx_rst_n_$channel]
}
set reset_inputs [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring_clk to core_clk: register request with held address and data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core_clk to ring_clk: acknowledge with held read data, and the core reset copy
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
