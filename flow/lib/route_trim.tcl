# Sourced ahead of the router, on the global routes. Drivers whose clock pins read over the slew
# aim are sized up, and detours get a driver of their own (clock_trim.tcl), so that the router
# draws them in its first pass. Taking that round after the router cost another pass of 40
# minutes over the whole top (run thirteenth_pass, first attempt).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/lib/clock_trim.tcl
trim_step 1
