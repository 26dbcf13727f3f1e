source $::env(FLOW_SCRIPTS)/lib/stitch.tcl

proc sta_pin { inst pin } {
  return [sta::find_pin [$inst getName]/$pin]
}

# mean, least and latest arrival of the rising clock edge at the pins
proc arrivals { pins } {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# the same in shift, where the ring flops run on core_clk through the ring clock mux
proc shift_arrivals { pins } {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports ring_clk]
  unset_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]
  set result [arrivals $pins]
  set_case_analysis 0 [get_ports test_mode]
  unset_case_analysis [get_ports ring_clk]
  set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]
  return $result
}

# core_clk sinks by the part of the clock that feeds them
proc clock_sinks { } {
  set sinks [dict create partitions {} tree {} columns {} srams {} ring {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { $master == "cmp_channel" } {
      dict lappend sinks partitions [sta_pin $inst core_clk]
    } elseif { [string match fakeram* $master] } {
      dict lappend sinks srams [sta_pin $inst clk]
    } elseif { [string match SDF* $master] } {
      set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      if { [clock_source $inst] != "core_clk" } {
        dict lappend sinks ring [sta_pin $inst CLK]
      } elseif { [string match core_clk_column* [$driver getName]] } {
        dict lappend sinks columns [sta_pin $inst CLK]
      } else {
        dict lappend sinks tree [sta_pin $inst CLK]
      }
    }
  }
  return $sinks
}

# Insertion and spread at SS against the plan, nominal, so the derates are lifted; the caller
# reads its constraints again afterwards.
proc write_clock_report { file latency } {
  set target 544.0
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set sinks [clock_sinks]
  set report [open $file w]
  puts $report [format "%-22s %6s %6s %6s %6s %6s" sinks plan mean min max spread]
  foreach {label pins goal} [list partitions [dict get $sinks partitions] [expr { $target - $latency }] \
      "flops and SRAMs" [concat [dict get $sinks tree] [dict get $sinks columns] [dict get $sinks srams]] $target \
      "register tree" [dict get $sinks tree] $target \
      "column taps, flops" [dict get $sinks columns] $target \
      SRAMs [dict get $sinks srams] $target \
      "ring flops in shift" [dict get $sinks ring] $target] {
    if { [llength $pins] == 0 } {
      continue
    }
    if { $label == "ring flops in shift" } {
      lassign [shift_arrivals $pins] mean low high
    } else {
      lassign [arrivals $pins] mean low high
    }
    puts $report [format "%-22s %6.1f %6.1f %6.1f %6.1f %6.1f" $label $goal $mean $low $high [expr { $high - $low }]]
  }
  foreach pin [concat [dict get $sinks partitions] [dict get $sinks srams]] {
    puts $report [format "  %-20s %6.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $report
  set report [open $file]
  puts [read $report]
  close $report
}
