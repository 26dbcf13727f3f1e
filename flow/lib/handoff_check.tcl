source [file join [file dirname [info script]] handoff.tcl]

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)

read_libraries $level $corner
read_verilog [require_file $folder/$level.v]
link_design $level
set spef [require_file $folder/$level.spef]
read_spef $spef

# every object that the constraints name must exist, so any message while they are read fails
set sdc [require_file $folder/$level.$mode.$corner.sdc]
with_output_to_variable messages { set ::read_failed [catch { read_sdc $::sdc } ::read_message] }
if { $::read_failed } {
  fail "$sdc does not read: $::read_message"
}
set messages [string trim $messages]
if { $messages != "" } {
  fail "$sdc reads with messages:\n$messages"
}

# loads that the constraints set are timed only once the parasitics are read again
read_spef $spef
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    fail "$sdc leaves clock [get_name $clock] ideal"
  }
}
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "handoff: $sdc reads without messages on $level.v and $level.spef; worst setup slack $setup ps, hold $hold ps"
