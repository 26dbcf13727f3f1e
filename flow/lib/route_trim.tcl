# Run in a session of its own on the global routes, ahead of the router. Drivers whose clock pins
# read over the slew aim are sized up, and detours get a driver of their own (clock_trim.tcl), so
# that the router draws them in its first pass. Taken after the router, that round cost another
# pass of 40 minutes over the whole top (run thirteenth_pass, first attempt). It is a session of
# its own because the router's session, once it had estimated parasitics here, refused buffers
# on the extracted ones (EST-0104, second attempt).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/lib/clock_trim.tcl
trim_step 1
write_db $::env(RESULTS_DIR)/5_1_grt.odb
