source $::env(PROJECT_ROOT)/constraints/cmp_channel.func.sdc

# The flow leaves scan_en free, so that the chains' shift paths get hold repair and the enable
# gets a buffer tree. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en then needs its own budget. The tester changes it half a core_clk period after the
# edge, so the buffer tree has that half period for setup and needs no hold padding, which at a
# zero minimum took every scan flop's enable 300 ps late, the whole tree's latency.
set_input_delay -clock core_clk -max 500 [get_ports scan_en]
set_input_delay -clock core_clk -min 500 [get_ports scan_en]
