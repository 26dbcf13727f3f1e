source [file join [file dirname [info script]] lib session.tcl]

set corner [setting TIMING_CORNER slow]
set level [setting TIMING_LEVEL flat]
set report [project_file [setting LANE_SKEW_REPORT build/reports/lane_skew_$corner.rpt]]
puts "rx_clk insertion and lane skew, $level, corner $corner"

# instances with their forwarded clock and lane ports
if { $level == "flat" } {
  set design currant_cmp
  set parasitics [load_flat $corner]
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

# a run that stops leaves no report behind, not even an older one
file mkdir [file dirname $report]
file delete -force $report $report.tmp
set channel [open $report.tmp w]
puts $channel "Lane skew of $design at the $corner corner"
puts $channel ""
puts $channel "Arrivals carry the late derate (1.05) on cells and nets, for data and clock alike. Data is the\
  later of its rising and falling transitions from the lane pin to the capture flip-flop, clock is the latency\
  of the capture edge from the forwarded clock pin, and the offset is data less clock. Spread is taken over\
  the 17 lanes for each capture edge."
puts $channel ""
foreach spef [lsort -unique [dict values $parasitics]] {
  puts $channel "parasitics: $spef"
}
puts $channel "constraints: [project_file constraints/$design.func.sdc]"

set results {}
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
      dict set captures $edge [list $data $clock_latency [expr { $data - $clock_latency }] [get_full_name $flop]]
    }
    if { [lsort [dict keys $captures]] != {fall rise} } {
      cannot_run "$lane has capture flip-flops on [lsort [dict keys $captures]], not on both edges"
    }
    set row [list $lane]
    foreach edge {rise fall} {
      lassign [dict get $captures $edge] data clock_latency offset
      lappend row [format %.1f $data] [format %.1f $clock_latency] [format %.1f $offset]
      lappend offsets($edge) $offset
    }
    lappend rows $row
  }

  set spread_rise [expr { [tcl::mathfunc::max {*}$offsets(rise)] - [tcl::mathfunc::min {*}$offsets(rise)] }]
  set spread_fall [expr { [tcl::mathfunc::max {*}$offsets(fall)] - [tcl::mathfunc::min {*}$offsets(fall)] }]
  lassign [summary $insertion] insertion_min insertion_max insertion_mean
  foreach output [list stdout $channel] {
    puts $output ""
    puts $output "$name, $clock, $corner"
    print_table {lane rise_data_ps rise_clock_ps rise_offset_ps fall_data_ps fall_clock_ps fall_offset_ps} $rows $output
    puts $output [format "spread over the lanes: %.1f ps on the rising edge, %.1f ps on the falling edge" \
      $spread_rise $spread_fall]
    puts $output [format "rx insertion over %d flip-flops: %s to %s ps, mean %s ps" \
      [llength $insertion] $insertion_min $insertion_max $insertion_mean]
  }
  lappend results [list $name [tcl::mathfunc::max {*}$insertion] $spread_rise $spread_fall]
}

# limits
puts ""
puts $channel ""
foreach result $results {
  lassign $result name insertion spread_rise spread_fall
  set before [llength $misses]
  judge "$name rx_clk insertion, $corner" $insertion <= 350 ps
  judge "$name lane spread, rising edge, $corner" $spread_rise <= 50 ps
  judge "$name lane spread, falling edge, $corner" $spread_fall <= 50 ps
  set verdict [expr { [llength $misses] == $before ? "PASS" : "FAIL" }]
  puts $channel [format "%s %s: rx insertion %.1f ps (limit 350), lane spread %.1f and %.1f ps (limit 50)" \
    $verdict $name $insertion $spread_rise $spread_fall]
}
close $channel
file rename -force $report.tmp $report
puts "report: $report"
finish lane_skew
