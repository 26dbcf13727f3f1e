# Sourced in a new session on the repaired database, ahead of the second route
# (flow/lib/reroute.tcl), which draws every signal wire again, so the edits here need no route
# of their own. The extraction below rewrites the wires that the second route replaces.
source $::env(FLOW_SCRIPTS)/lib/evacuate.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# rx resets in shift
# In shift each partition's rx reset synchronizer runs on core_clk through the partition's rx
# clock mux, which its timing view does not show the top. Flat timing read the rx_rst_n inputs
# 65.8 to 82.6 ps short of hold there at SS (run sixth_pass), so each partition pin gets two
# delay cells, about 95 ps at FF. In func the resets have a 1 ns bound.
unset_dont_use [get_lib_cells HB*]
foreach pin [get_pins u_chan*/rx_rst_n] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name [get_name [get_cells -of_objects $pin]]_rx_reset_delay
  foreach stage {0 1} {
    set cell [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name ${name}_$stage \
      -net_name ${name}_$stage -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set pin [get_pins [get_full_name $cell]/A]
  }
}

# slew and hold on the routed wires
# The second route moved the last run's routed figures by a few ps, so the margins here are
# wider than the first repair's.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use [get_lib_cells HB*]

# only new and resized cells move
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
    incr changed
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
evacuate_macros 2.16 cmp_channel
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental
utl::info FLW 979 "Top ECO: $changed cells new or resized ahead of the second route."

source $::env(FLOW_SCRIPTS)/lib/reroute.tcl
