create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay 60 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk pop}]]

# pop arrives at time 0 so that the slack on it is the budget left for the aligner
set_input_delay 0 -clock core_clk [get_ports pop]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 1.0 [all_outputs]
