source $::env(PROJECT_ROOT)/constraints/cmp_channel.func.sdc

# The flow leaves scan_en free, so that the chains' shift paths get hold repair and the enable
# gets a buffer tree. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en then needs its own budget: the tester drives it from the core_clk edge
set_input_delay -clock core_clk -max 500 [get_ports scan_en]
set_input_delay -clock core_clk -min 0 [get_ports scan_en]
