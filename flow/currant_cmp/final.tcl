# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021), so they
# get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply pins of held cells
# global_connect passes by cells held dont_touch (ODB-0383). The tree stage held its rx reset
# delay cells before connecting them, and sign-off's grid check found their 32 supply pins open
# (run seventh_pass), so every held cell is connected again here.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

source $::env(FLOW_SCRIPTS)/lib/slew_eco.tcl
source $::env(FLOW_SCRIPTS)/lib/vt_eco.tcl
