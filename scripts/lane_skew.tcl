source [file join [file dirname [info script]] lib session.tcl]

set corner [setting TIMING_CORNER slow]
set level [setting TIMING_LEVEL flat]
set report [project_file [setting LANE_SKEW_REPORT build/reports/lane_skew_$corner.rpt]]
set table [setting LANE_SKEW_TABLE ""]
set spread_limit 50
set insertion_limit 350
puts "rx_clk insertion and lane skew, $level, corner $corner"

# instances with their forwarded clock and lane ports
if { $level == "flat" } {
  set design currant_cmp
  set parasitics [load_flat $corner]
  set databases [list [project_file [setting TOP_NETLIST build/currant_cmp/results/6_final.v]] \
    [project_file [setting CHANNEL_NETLIST build/cmp_channel/results/6_final.v]]]
  set instances {}
  for { set n 0 } { $n < 8 } { incr n } {
    set lanes {}
    for { set bit 0 } { $bit < 16 } { incr bit } {
      lappend lanes "rx_data_$n\[$bit\]"
    }
    lappend lanes rx_frame_$n
    lappend instances [list u_chan$n rx_clk_$n $lanes]
  }
} elseif { $level == "partition" } {
  set design cmp_channel
  set parasitics [load_partition_database $corner]
  set databases [list [project_file [setting CHANNEL_DATABASE build/cmp_channel/results/6_final.odb]]]
  set lanes {}
  for { set bit 0 } { $bit < 16 } { incr bit } {
    lappend lanes "rx_data\[$bit\]"
  }
  lappend lanes rx_frame
  set instances [list [list cmp_channel rx_clk $lanes]]
} else {
  cannot_run "level $level is not one of flat, partition"
}
read_mode $design func $parasitics
if { $design == "currant_cmp" } {
  apply_partition_constraints func
}
set sinks [clock_sinks]

# Latest data arrival at a capture pin, from the lane's pin, for data launched on the rising edge. The input
# delay is the same on every lane and edge, so it drops out.
proc data_delay { port_pin data_pin clock } {
  set found {}
  foreach pin [list $port_pin $data_pin] {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ \S+ [v^]max (\S+) \^ (\S+)} [$path tag] -> name next] && $name == $clock
             && $next != "(clock" } {
          set time [ps [$path arrival]]
          if { $latest == "" || $time > $latest } {
            set latest $time
          }
        }
      }
      $paths finish
    }
    if { $latest == "" } {
      cannot_run "no data from $clock reaches [get_full_name $pin]"
    }
    lappend found $latest
  }
  return [expr { [lindex $found 1] - [lindex $found 0] }]
}

# worst setup (max) or hold (min) slack from a lane port to one capture pin
proc lane_slack { port pin clock delay } {
  set ends [find_timing_paths -from $port -to $pin -path_delay $delay -group_path_count 1]
  set label "[get_full_name $port] to [get_full_name $pin], $delay"
  if { [llength $ends] != 1 } {
    cannot_run "$label: [llength $ends] timed paths instead of one"
  }
  set end [lindex $ends 0]
  if { ![$end is_check] || [get_name [get_property $end endpoint_clock]] != $clock } {
    cannot_run "$label: the path is not checked against $clock"
  }
  set slack [ps [$end slack]]
  if { abs($slack) > 1e6 } {
    cannot_run "$label: slack $slack ps is no figure"
  }
  return $slack
}

# a run that stops leaves no report behind, not even an older one
file mkdir [file dirname $report]
file delete -force $report $report.tmp
if { $table != "" } {
  set table [project_file $table]
  file mkdir [file dirname $table]
  file delete -force $table $table.tmp
}
set channel [open $report.tmp w]
puts $channel "Lane skew of $design at the $corner corner"
puts $channel ""
puts $channel "Arrivals carry the late derate (1.05) on cells and nets, for data and clock alike. Data is the\
  later of its rising and falling transitions from the lane pin to the capture flip-flop, clock is the latency\
  of the capture edge from the forwarded clock pin, and the offset is data less clock. Spread is taken over\
  the 17 lanes for each capture edge. Setup and hold are the worst slacks from the lane pin to the flip-flop,\
  timed with the constraints' input delays, derates and uncertainty."
puts $channel ""
foreach spef [lsort -unique [dict values $parasitics]] {
  puts $channel "parasitics: $spef"
}
puts $channel "constraints: [project_file constraints/$design.func.sdc]"

set results {}
set lane_rows {}
foreach instance $instances {
  lassign $instance name clock lanes
  set rx_sinks [sinks_of $clock $sinks]
  require_tree $clock $rx_sinks
  foreach transition {rise fall} {
    lassign [port_arrival $clock $transition] port_late($transition) port_early($transition)
  }
  set port_pin [lindex [[sta::find_clock $clock] sources] 0]

  # rx flops
  set insertion {}
  array unset latency
  foreach sink $rx_sinks {
    lassign $sink pin transition late
    set value [expr { $late - $port_late($transition) }]
    lappend insertion $value
    set latency([get_full_name $pin]) [list $value $transition]
  }

  # lanes
  set rows {}
  set offsets(rise) {}
  set offsets(fall) {}
  foreach lane $lanes {
    set port [get_ports -quiet $lane]
    if { [llength $port] != 1 } {
      cannot_run "lane port $lane is missing"
    }
    set lane_pin [sta::get_port_pin $port]
    set captures {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set flop [$pin instance]
      set clock_pin [$flop find_pin CLK]
      if { $clock_pin == "NULL" || ![info exists latency([get_full_name $clock_pin])] } {
        cannot_run "$lane reaches [get_full_name $pin], which is no $clock flip-flop"
      }
      lassign $latency([get_full_name $clock_pin]) clock_latency edge
      if { [dict exists $captures $edge] } {
        cannot_run "$lane reaches two flip-flops that capture on the $edge edge"
      }
      set data [data_delay $lane_pin $pin $clock]
      set setup [lane_slack $port $pin $clock max]
      set hold [lane_slack $port $pin $clock min]
      dict set captures $edge [list $data $clock_latency [expr { $data - $clock_latency }] $setup $hold]
    }
    if { [lsort [dict keys $captures]] != {fall rise} } {
      cannot_run "$lane has capture flip-flops on [lsort [dict keys $captures]], not on both edges"
    }
    set row [list $lane]
    foreach edge {rise fall} {
      lassign [dict get $captures $edge] data clock_latency offset setup hold
      foreach value [list $data $clock_latency $offset $setup $hold] {
        lappend row [format %.1f $value]
      }
      lappend offsets($edge) $offset
    }
    lappend rows $row
    lappend lane_rows [list $name {*}$row]
  }

  set spread_rise [expr { [tcl::mathfunc::max {*}$offsets(rise)] - [tcl::mathfunc::min {*}$offsets(rise)] }]
  set spread_fall [expr { [tcl::mathfunc::max {*}$offsets(fall)] - [tcl::mathfunc::min {*}$offsets(fall)] }]
  lassign [summary $insertion] insertion_min insertion_max insertion_mean
  foreach output [list stdout $channel] {
    puts $output ""
    puts $output "$name, $clock, $corner"
    print_table {lane rise_data_ps rise_clock_ps rise_offset_ps rise_setup_ps rise_hold_ps
      fall_data_ps fall_clock_ps fall_offset_ps fall_setup_ps fall_hold_ps} $rows $output
    puts $output [format "spread over the lanes: %.1f ps on the rising edge, %.1f ps on the falling edge" \
      $spread_rise $spread_fall]
    puts $output [format "rx insertion over %d flip-flops: %s to %s ps, mean %s ps" \
      [llength $insertion] $insertion_min $insertion_max $insertion_mean]
  }
  set latest [tcl::mathfunc::max {*}$insertion]
  lappend results [list $name $clock [llength $insertion] $latest $spread_rise $spread_fall]
}

# limits
puts ""
puts $channel ""
set verdicts {}
foreach result $results {
  lassign $result name clock count insertion spread_rise spread_fall
  set before [llength $misses]
  judge "$name rx_clk insertion, $corner" $insertion <= $insertion_limit ps
  judge "$name lane spread, rising edge, $corner" $spread_rise <= $spread_limit ps
  judge "$name lane spread, falling edge, $corner" $spread_fall <= $spread_limit ps
  set verdict [expr { [llength $misses] == $before ? "PASS" : "FAIL" }]
  lappend verdicts $verdict
  puts $channel [format "%s %s: rx insertion %.1f ps (limit %d), lane spread %.1f and %.1f ps (limit %d)" \
    $verdict $name $insertion $insertion_limit $spread_rise $spread_fall $spread_limit]
}
close $channel
file rename -force $report.tmp $report
puts "report: $report"

# The table carries the same figures for the generated report, one record a line, tab-separated.
if { $table != "" } {
  set channel [open $table.tmp w]
  puts $channel "corner\t$corner"
  puts $channel "level\t$level"
  puts $channel "design\t$design"
  foreach database $databases {
    puts $channel "database\t$database"
  }
  foreach spef [lsort -unique [dict values $parasitics]] {
    puts $channel "parasitics\t$spef"
  }
  puts $channel "constraints\t[project_file constraints/$design.func.sdc]"
  puts $channel "limit\tspread\t$spread_limit"
  puts $channel "limit\tinsertion\t$insertion_limit"
  foreach row $lane_rows {
    puts $channel [join [linsert $row 0 lane] "\t"]
  }
  foreach result $results verdict $verdicts {
    lassign $result name clock count insertion spread_rise spread_fall
    puts $channel [join [list instance $name $clock $count [format %.1f $insertion] [format %.1f $spread_rise] \
      [format %.1f $spread_fall] $verdict] "\t"]
  }
  close $channel
  file rename -force $table.tmp $table
  puts "table: $table"
}
finish lane_skew
