# Sourced ahead of the final report, on the filled database. The slew and setup misses left after
# routing are mended by SLVT twins alone, which change no wire and need no second route.
source $::env(FLOW_SCRIPTS)/lib/vt.tcl

proc vt_eco_report { label } {
  utl::info FLW 996 [format "Vt ECO %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses." $label \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]
}

# Extraction rewrites every wire of its session's database and drops the router's patches
# (59,041 of them on the filled partition, run sixth_pass), so it runs on the stage's input in a
# session of its own. A routed repair earlier in the session has loaded its own extraction.
if { ![info exists ::final_spef] } {
  set spef $::env(RESULTS_DIR)/6_1_fill.spef
  exec env EXTRACT_DATABASE=$::env(RESULTS_DIR)/6_1_fill.odb EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/lib/extract.tcl \
    >@ stdout 2>@ stderr
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
vt_eco_report before

# Sign-off's extraction reads a few ps off this one, so near misses count too: the slew limit
# is taken 3% under the library's 320 ps (the count after the swaps is against it), and setup
# paths within the level's margin.
set_max_transition 310 [current_design]
set slew_swaps [swap_slew_drivers]
set setup_swaps [swap_setup_paths $::env(VT_ECO_SETUP_MARGIN)]
utl::info FLW 998 "Vt ECO: $slew_swaps slew drivers and $setup_swaps cells on setup paths on SLVT."

# hold paths within the level's margin take slower twins
set hold_swaps [swap_hold_paths $::env(VT_ECO_HOLD_MARGIN)]
utl::info FLW 999 "Vt ECO: $hold_swaps cells on hold paths on a slower Vt."
vt_eco_report after
