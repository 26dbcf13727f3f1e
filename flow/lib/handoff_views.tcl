source [file join [file dirname [info script]] handoff.tcl]

set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)

read_libraries currant_cmp $corner
read_db [require_file $::env(HANDOFF_BUILD)/currant_cmp/results/6_final.odb]

# interface constraints
# a driving cell on the clock port would be counted into every arc of the model, so the model is
# written from the hand-off constraints without it
set source [open [require_file $folder/currant_cmp.func.$corner.sdc]]
set model_constraints $folder/logs/currant_cmp.model_$corner.sdc
set constraints [open $model_constraints w]
foreach line [split [read $source] "\n"] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $constraints $line
  }
}
close $source
close $constraints

read_sdc $model_constraints
read_spef [require_file $folder/currant_cmp.spef]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name currant_cmp_$corner $folder/currant_cmp_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $folder/currant_cmp.lef
}
