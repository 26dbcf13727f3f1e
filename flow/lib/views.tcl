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

set model $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model

# input slew limit
# The model gives its input pins no slew limit, so the top's repair and sign-off would judge the
# nets into them by nothing. Each input takes the limit of the cells behind it, which is the
# cell libraries' default at every corner, since every input is buffered at its pin.
set limits {}
foreach lib $::env(LIB_FILES) {
  set stream [open $lib rb]
  if { [string match *.gz $lib] } {
    zlib push gunzip $stream
  }
  while { [gets $stream line] >= 0 } {
    if { [regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit] } {
      lappend limits $limit
      break
    }
  }
  close $stream
}
if { [llength $limits] != [llength $::env(LIB_FILES)] } {
  utl::error FLW 1006 "A cell library has no default_max_transition for the model's input pins."
}
set input_limit [tcl::mathfunc::min {*}$limits]

set stream [open $model]
set text [read $stream]
close $stream
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_limit;" text]
if { $inputs == 0 } {
  utl::error FLW 1007 "No input pin found in $model."
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
utl::info FLW 1008 "Input slew limit of $input_limit ps on $inputs pins and buses of the $corner model."
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

  # core_clk latency
  # The top builds its trunk to the partition pins from this mean, nominal at SS, with the slew
  # that a trunk leaf gives the pin.
  set_input_transition 20 [get_ports core_clk]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set clock_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
  if { [llength $clock_pins] == 0 } {
    utl::error FLW 960 "No core_clk registers for the latency."
  }
  set times [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
  set latency [open $views/$::env(DESIGN_NAME).latency w]
  puts $latency [format %.1f [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
  close $latency
}
