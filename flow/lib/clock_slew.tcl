# Clock pins are held to their slew limit at TT, a corner that the flow's own sessions do not
# load, so they are judged here in a session of their own on the typical views and the extracted
# wire. The pins over CLOCK_SLEW_AIM go to CLOCK_SLEW_LIST as Tcl lists of instance, pin and slew
# in ps, one a line.
read_db $::env(CLOCK_SLEW_DATABASE)
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  if { [string match *fakeram* [file tail $lib]] } {
    read_liberty $lib
  }
}
read_liberty $::env(CHANNEL_VIEWS)/cmp_channel_typical.lib
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SLEW_SPEF)

# SRAM clock pins are listed apart, as they are not to be split from the register tree
set registers 0
set over {}
set worst [dict create register {0.0 ""} macro {0.0 ""}]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  set kind [expr { [[$iterm getInst] isBlock] ? "macro" : "register" }]
  if { $slew > [lindex [dict get $worst $kind] 0] } {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if { $kind == "macro" } {
    continue
  }
  incr registers
  if { $slew > $::env(CLOCK_SLEW_AIM) } {
    lappend over [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.3f $slew]]
  }
}
if { $registers == 0 } {
  utl::error FLW 970 "Clock slew: no register clock pins found."
}

set list [open $::env(CLOCK_SLEW_LIST) w]
foreach line $over {
  puts $list $line
}
close $list
utl::info FLW 971 [format "Clock slew at TT: %d of %d register clock pins over %s ps, worst %.1f ps at %s; SRAM clock pins at most %.1f ps, at %s." \
  [llength $over] $registers $::env(CLOCK_SLEW_AIM) {*}[dict get $worst register] {*}[dict get $worst macro]]
