create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# head fields come from the run queue registers through one inverter (90 ps measured on the run queue netlist)
set_driving_cell -lib_cell INVx2_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay 90 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]

# pop budget is the run queue path from pop to its entry registers and clock gates (208 ps measured)
set_output_delay 220 -clock core_clk [get_ports {peer_pop local_pop}]
set_load 2.0 [get_ports {peer_pop local_pop}]
set_output_delay 0 -clock core_clk [delete_from_list [all_outputs] [get_ports {peer_pop local_pop}]]
set_load 1.0 [delete_from_list [all_outputs] [get_ports {peer_pop local_pop}]]
