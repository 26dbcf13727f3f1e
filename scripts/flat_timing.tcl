source [file join [file dirname [info script]] lib session.tcl]

set corner [setting TIMING_CORNER slow]
set mode [setting TIMING_MODE func]
if { $mode ni {func shift capture} } {
  cannot_run "mode $mode is not one of func, shift, capture"
}
puts "flat timing of currant_cmp, mode $mode, corner $corner"

set parasitics [load_flat $corner]

# The scan capture cycle (design review S6) has no constraints of its own: it is the shift mode
# with scan_en low, so every domain still runs on the core_clk pin and the functional paths,
# the crossings among them, are timed between the trees of one clock.
if { $mode == "capture" } {
  read_mode currant_cmp shift $parasitics
  set scan_enable [get_ports -quiet scan_en]
  if { [llength $scan_enable] != 1 } {
    cannot_run "no scan_en port to hold low for the capture cycle"
  }
  set_case_analysis 0 $scan_enable
  puts "capture cycle: the shift constraints with scan_en held at 0"
} else {
  read_mode currant_cmp $mode $parasitics
}

apply_partition_constraints $mode

# trees
set sinks [clock_sinks]
foreach clock [all_clocks] {
  require_tree [get_name $clock] [sinks_of [get_name $clock] $sinks]
}
puts "[llength $sinks] register and SRAM clock pins, every clock propagated through a built tree"

proc level_of { name } {
  if { [regexp {^(u_chan\d+)/} $name -> partition] } {
    return $partition
  }
  return top
}

# the data part of a path, endpoint first, without the launch clock's tree
proc data_pins { path } {
  set pins [$path pins]
  set start [[$path start_path] pin]
  set index [lsearch -exact $pins $start]
  if { $index < 0 } {
    cannot_run "path to [get_full_name [lindex $pins 0]] does not hold its own startpoint"
  }
  return [lrange $pins 0 $index]
}

proc touches_sram { pins } {
  foreach pin $pins {
    set cell [[$pin instance] liberty_cell]
    if { $cell != "NULL" && [string match fakeram* [$cell name]] } {
      return 1
    }
  }
  return 0
}

proc describe { end } {
  set pins [data_pins [$end path]]
  set levels [lsort -unique [lmap pin $pins { level_of [get_full_name $pin] }]]
  set clock [$end target_clk]
  set clock_name [expr { $clock == "NULL" ? "-" : [get_name $clock] }]
  return [list [format %.1f [ps [$end slack]]] $clock_name [join $levels +] \
    [expr { [touches_sram $pins] ? "yes" : "no" }] [get_full_name [lindex $pins end]] [get_full_name [$end pin]]]
}

set boundary [get_pins {u_chan*/*}]
if { [llength $boundary] == 0 } {
  cannot_run "no partition boundary pins found"
}

set checks {max setup min hold}
if { $corner == "fast" } {
  set checks {min hold}
}
# A search drops the path ends of the one before, so each set is read out before the next.
set summary {}
set worst_rows {}
foreach { side check } $checks {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    cannot_run "no $check paths in the report"
  }
  set estimate [expr { [touches_sram [data_pins [[lindex $ends 0] path]]] ? "estimate" : "" }]
  foreach end [lrange $ends 0 9] {
    lappend worst_rows [list $check {*}[describe $end]]
  }

  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if { [llength $ends] == 0 } {
    cannot_run "no $check path crosses the partition boundary"
  }
  set crossing_wns [ps [[lindex $ends 0] slack]]
  set crossing_estimate [expr { [touches_sram [data_pins [[lindex $ends 0] path]]] ? "estimate" : "" }]
  lappend worst_rows [list "$check, crossing" {*}[describe [lindex $ends 0]]]

  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
  set crossing_violators [llength $ends]
  set crossing_tns 0.0
  foreach end $ends {
    set crossing_tns [expr { $crossing_tns + [ps [$end slack]] }]
  }

  set violators [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]]
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  lappend summary [list $check all [format %.1f $wns] [format %.1f $tns] $violators $estimate]
  lappend summary [list $check crossing [format %.1f $crossing_wns] [format %.1f $crossing_tns] $crossing_violators \
    $crossing_estimate]
  set notes($check) [list $wns $estimate $crossing_wns $crossing_estimate]
}

puts ""
print_table {check paths WNS_ps TNS_ps violating_endpoints note} $summary
puts ""
print_table {check slack_ps clock levels sram startpoint endpoint} $worst_rows
puts ""
foreach { side check } $checks {
  report_checks -path_delay $side -format full_clock_expanded -digits 1
}

# limits
# a figure on a path through an SRAM rests on its typical-only view
puts ""
foreach { side check } $checks {
  lassign $notes($check) wns estimate crossing_wns crossing_estimate
  judge "$check slack, $mode, $corner" $wns >= 0 ps $estimate
  judge "$check slack across the partition boundary, $mode, $corner" $crossing_wns >= 0 ps $crossing_estimate
}
finish flat_timing
