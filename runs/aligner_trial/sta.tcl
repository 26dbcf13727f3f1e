set top $::env(TOP)
set lib_dir $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)
set here [file dirname [info script]]

foreach lib [lsort [glob $lib_dir/*_SS_*.lib]] {
  read_liberty $lib
}
read_verilog $build_dir/$top.v
link_design $top
if {[info exists ::env(SDC)]} {
  read_sdc $here/$::env(SDC)
} else {
  read_sdc $here/$top.sdc
}

set_timing_derate -late 1.05

report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {[info exists ::env(FOCUS_FROM)]} {
  report_checks -path_delay max -from [get_ports $::env(FOCUS_FROM)] -fields {fanout capacitance slew} -digits 1
}
if {[info exists ::env(FOCUS_TO)]} {
  report_checks -path_delay max -to [get_ports $::env(FOCUS_TO)] -fields {fanout capacitance slew} -digits 1
}
