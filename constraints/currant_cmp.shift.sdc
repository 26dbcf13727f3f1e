source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have typical views only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# scan shift holds test_mode and scan_en high, so every domain runs on the core_clk pin
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds the forwarded and ring clock pins low while it shifts
set_case_analysis 0 [get_ports {ring_clk rx_clk_*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 2.0 [all_outputs]

# scan chains
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# functional pins, held by the tester during shift
set held_inputs [get_ports {ls_valid ls_data[*] axi_awready axi_wready axi_bresp[*] axi_bvalid rx_data_* rx_frame_* core_rst_n ring_rst_n rx_rst_n_* ring_in_valid ring_in_data[*]}]
set_input_delay {*}$core_clock -max 2000 $held_inputs
set_input_delay {*}$core_clock -min 0 $held_inputs
set held_outputs [get_ports {ls_ready axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready rx_credit_* ring_out_valid ring_out_data[*]}]
set_output_delay {*}$core_clock -max 2000 $held_outputs
set_output_delay {*}$core_clock -min 0 $held_outputs
