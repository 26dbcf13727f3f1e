source $::env(PLATFORM_TCL)

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
file mkdir $views

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if { $stage == "final" } {
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

# interface constraints
# a driving cell on the clock port would be counted into every arc of the model, so the views
# are written from the functional constraints without it
set source [open $::env(FUNC_SDC)]
set constraints [open $views/$::env(DESIGN_NAME).views.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $constraints $line
  }
}
close $source
close $constraints

# parasitics and clocks
# the routed partition is read with its extracted parasitics and its built trees, so the model's
# arcs carry the partition's own clock latency
if { $stage == "final" } {
  set ::clock_tree_built 1
  read_sdc $views/$::env(DESIGN_NAME).views.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc $views/$::env(DESIGN_NAME).views.sdc
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
