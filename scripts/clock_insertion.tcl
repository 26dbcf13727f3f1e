source [file join [file dirname [info script]] lib session.tcl]

set corner [setting TIMING_CORNER slow]
set level [setting TIMING_LEVEL flat]
set clock core_clk
puts "core_clk insertion, $level, corner $corner"

if { $level == "flat" } {
  set design currant_cmp
  set parasitics [load_flat $corner]
} elseif { $level == "partition" } {
  set design cmp_channel
  set parasitics [load_partition_database $corner]
} else {
  cannot_run "level $level is not one of flat, partition"
}
read_mode $design func $parasitics
if { $design == "currant_cmp" } {
  apply_partition_constraints func
}

# sinks and their groups
set sinks [sinks_of $clock [clock_sinks]]
require_tree $clock $sinks
set groups {}
set index 0
foreach sink $sinks {
  lassign $sink pin transition late early path
  set name [get_full_name $pin]
  set cell [[$pin instance] liberty_cell]
  if { [string match fakeram* [$cell name]] } {
    set group srams
  } elseif { [regexp {^(u_chan\d+)/} $name -> partition] } {
    set group $partition
  } elseif { $design == "cmp_channel" } {
    set group cmp_channel
  } else {
    set group top
  }
  dict lappend groups $group $index
  set sink_name($index) $name
  set sink_pin($index) $pin
  set sink_late($index) $late
  set sink_early($index) $early
  set sink_path($index) $path
  set sink_transition($index) $transition
  incr index
}
foreach transition {rise fall} {
  lassign [port_arrival $clock $transition] port_late($transition) port_early($transition)
}

# tree nodes
# every driver pin on a sink's latest path, with the clock's transition there, from the clock pin down
proc arc_inverts { from to } {
  set key "[get_property [$to instance] ref_name] [$from port_name] [$to port_name]"
  if { ![info exists ::inverts($key)] } {
    set senses [lsort -unique [lmap edge [get_timing_edges -from $from -to $to] { $edge sense }]]
    if { $senses == "positive_unate" } {
      set ::inverts($key) 0
    } elseif { $senses == "negative_unate" } {
      set ::inverts($key) 1
    } else {
      cannot_run "the clock passes [get_full_name $to] through an arc that is $senses"
    }
  }
  return $::inverts($key)
}

proc tree_nodes { path transition } {
  set pins [$path pins]
  set nodes {}
  for { set i 1 } { $i < [llength $pins] } { incr i } {
    set pin [lindex $pins $i]
    if { ![$pin is_driver] } {
      continue
    }
    set key "[get_full_name $pin] $transition"
    if { ![info exists ::node_pin($key)] } {
      set ::node_pin($key) $pin
      set ::node_transition($key) $transition
    }
    lappend nodes $key
    set input [lindex $pins [expr { $i + 1 }]]
    if { $input != "" && ![$input is_driver] && [arc_inverts $input $pin] } {
      set transition [expr { $transition == "rise" ? "fall" : "rise" }]
    }
  }
  return [lreverse $nodes]
}

for { set index 0 } { $index < [llength $sinks] } { incr index } {
  set sink_nodes($index) [tree_nodes $sink_path($index) $sink_transition($index)]
}
foreach key [array names node_pin] {
  set arrivals [clock_arrivals $node_pin($key) $node_transition($key)]
  if { ![dict exists $arrivals $clock] } {
    cannot_run "$clock has no arrival at tree pin $key"
  }
  lassign [dict get $arrivals $clock] late early
  set credit($key) [expr { $late - $early }]
}

# Spread after common-path pessimism removal: over every pair of sinks, the late arrival of one less the early
# arrival of the other, less the credit of the last driver pin that both paths share (its own late less early
# arrival). Sinks are folded into the tree once, so the worst pair below each node comes from two of its branches.
proc cppr_spread { members } {
  array set branch_late {}
  array set branch_early {}
  array set branches {}
  foreach index $members {
    set chain [concat $::sink_nodes($index) [list "sink $index"]]
    for { set i 0 } { $i + 1 < [llength $chain] } { incr i } {
      set key "[lindex $chain $i]|[lindex $chain [expr { $i + 1 }]]"
      if { ![info exists branch_late($key)] } {
        lappend branches([lindex $chain $i]) [lindex $chain [expr { $i + 1 }]]
        set branch_late($key) [list $::sink_late($index) $index]
        set branch_early($key) [list $::sink_early($index) $index]
      } else {
        if { $::sink_late($index) > [lindex $branch_late($key) 0] } {
          set branch_late($key) [list $::sink_late($index) $index]
        }
        if { $::sink_early($index) < [lindex $branch_early($key) 0] } {
          set branch_early($key) [list $::sink_early($index) $index]
        }
      }
    }
  }

  set worst [list 0.0 - - - 0.0]
  foreach node [array names branches] {
    if { [llength $branches($node)] < 2 } {
      continue
    }
    set lates [lsort -real -decreasing -index 0 [lmap branch $branches($node) {
      list {*}$branch_late($node|$branch) $branch }]]
    set earlies [lsort -real -increasing -index 0 [lmap branch $branches($node) {
      list {*}$branch_early($node|$branch) $branch }]]
    lassign [lindex $lates 0] late late_sink late_branch
    lassign [lindex $earlies 0] early early_sink early_branch
    if { $late_branch == $early_branch } {
      lassign [lindex $lates 1] second_late second_late_sink
      lassign [lindex $earlies 1] second_early second_early_sink
      if { $late - $second_early >= $second_late - $early } {
        set early $second_early
        set early_sink $second_early_sink
      } else {
        set late $second_late
        set late_sink $second_late_sink
      }
    }
    set spread [expr { $late - $early - $::credit($node) }]
    if { $spread > [lindex $worst 0] } {
      set worst [list $spread $late_sink $early_sink $node $::credit($node)]
    }
  }
  return $worst
}

# nominal arrivals, for the partition tree's own spread
proc nominal_latencies { clock } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set srams [sram_instances]
  if { [llength $srams] > 0 } {
    set_timing_derate -cell_delay -early 1.0 $srams
    set_timing_derate -cell_delay -late 1.0 $srams
  }
  foreach transition {rise fall} {
    set port($transition) [lindex [port_arrival $clock $transition] 0]
  }
  set latencies {}
  for { set index 0 } { $index < [array size ::sink_name] } { incr index } {
    set pin $::sink_pin($index)
    set transition $::sink_transition($index)
    lappend latencies [expr { [lindex [dict get [clock_arrivals $pin $transition] $clock] 0] - $port($transition) }]
  }
  apply_derates
  return $latencies
}

set rows {}
set spreads {}
dict for { group members } $groups {
  set lates [lmap index $members { expr { $sink_late($index) - $port_late($sink_transition($index)) } }]
  set earlies [lmap index $members { expr { $sink_early($index) - $port_early($sink_transition($index)) } }]
  set worst [cppr_spread $members]
  dict set spreads $group $worst
  set group_lates($group) $lates
  set group_earlies($group) $earlies
}
set everything [cppr_spread [lsort -integer [concat {*}[dict values $groups]]]]

set nominal [nominal_latencies $clock]
dict for { group members } $groups {
  set values [lmap index $members { lindex $nominal $index }]
  set nominal_min [tcl::mathfunc::min {*}$values]
  set nominal_max [tcl::mathfunc::max {*}$values]
  set nominal_mean [lindex [summary $values] 2]
  set group_nominal($group) [list $nominal_min $nominal_max $nominal_mean]
  set note [expr { $group == "srams" ? "estimate, typical-only SRAM pin load" : "" }]
  lappend rows [list $group [llength $members] {*}[summary $group_lates($group)] {*}[summary $group_earlies($group)] \
    $nominal_mean [format %.1f [expr { $nominal_max - $nominal_min }]] [format %.1f [lindex [dict get $spreads $group] 0]] \
    $note]
}

puts ""
puts [format "%s pin arrival: late %.1f ps, early %.1f ps (rise); latencies count from it" $clock \
  $port_late(rise) $port_early(rise)]
puts ""
print_table {group sinks late_min late_max late_mean early_min early_max early_mean nominal_mean nominal_spread \
  cppr_spread note} $rows
puts ""
lassign $everything spread late_sink early_sink node node_credit
if { $late_sink != "-" } {
  puts [format "worst pair: %s late, %s early, common pin %s, credit %.1f ps, spread %.1f ps" \
    $sink_name($late_sink) $sink_name($early_sink) $node $node_credit $spread]
}

# limits
# insertion counts late for the latest sink and early for the earliest, both with the derates
puts ""
set all_lates [concat {*}[lmap group [dict keys $groups] { set group_lates($group) }]]
set all_earlies [concat {*}[lmap group [dict keys $groups] { set group_earlies($group) }]]
set estimate [expr { [dict exists $groups srams] ? "includes SRAM pins, estimate" : "" }]
if { $corner != "slow" } {
  puts "The window, spread and shares are judged at SS; the figures above at $corner are for information."
} elseif { $design == "currant_cmp" } {
  judge "core_clk insertion, latest sink" [tcl::mathfunc::max {*}$all_lates] <= 595 ps $estimate
  judge "core_clk insertion, earliest sink" [tcl::mathfunc::min {*}$all_earlies] >= 495 ps $estimate
  judge "core_clk spread after CPPR" $spread <= 100 ps $estimate
  foreach group [lsort [dict keys $groups]] {
    if { [string match u_chan* $group] } {
      lassign $group_nominal($group) low high
      judge "$group nominal spread" [expr { $high - $low }] <= 25 ps
    }
  }

  # The plan's share of the window: the trunk brings each partition pin to 544 - Lp within
  # 7 ps, so the partition's mean lands within 7 ps of 544, and the top's registers and SRAMs sit
  # at 544 +- 20 ps, all nominal.
  foreach group [lsort [dict keys $groups]] {
    lassign $group_nominal($group) low high mean
    if { [string match u_chan* $group] } {
      judge "$group trunk arrival plus Lp, nominal mean" $mean >= 537 ps
      judge "$group trunk arrival plus Lp, nominal mean" $mean <= 551 ps
    } else {
      set note [expr { $group == "srams" ? "estimate" : "" }]
      judge "$group earliest sink, nominal" $low >= 524 ps $note
      judge "$group latest sink, nominal" $high <= 564 ps $note
    }
  }
} else {
  lassign $group_nominal(cmp_channel) low high mean
  puts [format "Lp %.1f ps (nominal mean from the partition's core_clk pin, %.1f to %.1f)" $mean $low $high]
  judge "partition nominal spread" [expr { $high - $low }] <= 25 ps
}
finish clock_insertion
