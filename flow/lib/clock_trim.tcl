# The tree stage aims the core clock on placement estimates, and routed, the register tree's two
# halves came 48 ps apart and the trunk brought the partition pins 24 to 73 ps after their aim,
# its latest leg around a 160 um detour that global routing took round the crowded band over the
# partition row (run twelfth_pass's top). The tree is aimed again, nominal at SS, in two rounds:
# drivers and detours on the global routes ahead of the router (route_trim.tcl), then branches
# and padding on the extracted delays after it (eco.tcl).

source $::env(FLOW_SCRIPTS)/lib/top_clock.tcl
source $::env(FLOW_SCRIPTS)/lib/evacuate.tcl

set ::trim_target 544.0
set ::trim_tolerance 6.0
set ::trim_latency $::env(CHANNEL_LATENCY_PS)

# Clock pins up to 75 ps at SS read under the 60 ps limit at TT.
set ::trim_slew 75.0
set ::trim_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::trim_pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set ::trim_fast_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                       BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

proc trim_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trim_arrival { iterm } {
  return [expr { [get_property [trim_pin $iterm] arrival_max_rise] }]
}

proc trim_slew_at { iterm } {
  return [expr { [get_property [trim_pin $iterm] slew_max_rise] }]
}

proc trim_loads { net } {
  if { $net == "NULL" } {
    return {}
  }
  return [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
}

proc trim_output { inst } {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# tree nodes pass the clock on, sinks end it
proc trim_is_node { inst } {
  return [regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]]
}

proc trim_is_block { iterm } {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc trim_is_flop { iterm } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]
}

# A partition pin stands for its registers, which follow it by the partition's own latency.
proc trim_time { iterm } {
  set time [trim_arrival $iterm]
  if { [[[$iterm getInst] getMaster] getName] == "cmp_channel" } {
    set time [expr { $time + $::trim_latency }]
  }
  return $time
}

# padding that the tree stage or this step inserted, which may be taken out again
proc trim_is_pad { inst } {
  set output [trim_output $inst]
  return [expr { [regexp {^core_clk_(register|column|channel|tree|shared|gate|trim)_\d+$} [$inst getName]] &&
                 $output != "NULL" && [$output getNet] != "NULL" &&
                 [regexp {_net\d*$} [[$output getNet] getName]] }]
}

proc trim_pads_below { iterm } {
  set chain {}
  while { [trim_is_pad [$iterm getInst]] } {
    set inst [$iterm getInst]
    lappend chain $inst
    set loads [trim_loads [[trim_output $inst] getNet]]
    if { [llength $loads] != 1 } {
      break
    }
    set iterm [lindex $loads 0]
  }
  return $chain
}

proc trim_pad_delay { inst } {
  set next [lindex [trim_loads [[trim_output $inst] getNet]] 0]
  return [expr { [trim_arrival $next] - [trim_arrival [$inst findITerm A]] }]
}

# buffers by kind and Vt, the same footprint within a Vt
proc trim_resize { inst step } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix] } {
    return ""
  }
  set index [lsearch -exact $::trim_sizes $size]
  if { $index < 0 || $index + $step >= [llength $::trim_sizes] } {
    return ""
  }
  return [lindex $::trim_sizes [expr { $index + $step }]]$suffix
}

proc trim_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Pads ahead of a load, each measured as it goes in, until the rest is within the tolerance.
proc trim_delay { iterm amount } {
  set inst [$iterm getInst]
  set loads [trim_pin $iterm]
  set location [trim_location $iterm]
  set left $amount
  set count 0
  while { $left > $::trim_tolerance && $count < 8 } {
    set pad [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -buffer_name core_clk_trim_ -net_name core_clk_trim_net -location $location]]
    set pad_inst [[ord::get_db_block] findInst $pad]
    [[trim_output $pad_inst] getNet] setSigType CLOCK
    set delays {}
    foreach master $::trim_pad_cells {
      $pad_inst swapMaster [[ord::get_db] findMaster $master]
      lappend delays [expr { [trim_arrival [lindex [trim_loads [[trim_output $pad_inst] getNet]] 0]] -
                             [trim_arrival [$pad_inst findITerm A]] }]
    }
    set best {}
    foreach master $::trim_pad_cells delay $delays {
      if { $left >= [tcl::mathfunc::max {*}$delays] } {
        set fit [expr { -$delay }]
      } else {
        set fit [expr { abs($left - $delay) }]
      }
      if { [llength $best] == 0 || $fit < [lindex $best 2] } {
        set best [list $master $delay $fit]
      }
    }
    $pad_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set left [expr { $left - [lindex $best 1] }]
    set loads [get_pins $pad/A]
    lappend ::trim_new $pad_inst
    incr count
  }
  incr ::trim_counts(pads) $count
  return [expr { $amount - $left }]
}

# Padding is taken back by swapping pads to faster buffers, from the head of the chain, as long as
# the rest stays within the tolerance. Taking a pad out of the routed database stopped the router
# on signal 11 in its pin access (run thirteenth_pass, first attempt).
proc trim_quicken { inst } {
  set original [$inst getMaster]
  set base [trim_pad_delay $inst]
  set gains {}
  foreach master $::trim_fast_cells {
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend gains [list $master [expr { $base - [trim_pad_delay $inst] }]]
  }
  $inst swapMaster $original
  return $gains
}

proc trim_advance { iterm amount } {
  set taken 0.0
  foreach inst [trim_pads_below $iterm] {
    set left [expr { $amount - $taken }]
    if { $left <= $::trim_tolerance } {
      break
    }
    set best ""
    set best_gain 0.0
    foreach option [trim_quicken $inst] {
      lassign $option master gain
      if { $gain > $best_gain && $gain <= $left + $::trim_tolerance } {
        set best $master
        set best_gain $gain
      }
    }
    if { $best != "" } {
      $inst swapMaster [[ord::get_db] findMaster $best]
      lappend ::trim_new $inst
      incr ::trim_counts(quickened)
      set taken [expr { $taken + $best_gain }]
    }
  }
  return $taken
}

# Balances the branches under a net from the bottom up and returns the sum and count of the
# arrivals at its sinks afterwards. Each node or macro branch is brought to the latest that every
# branch can reach, taking padding out where a branch has some. Registers on the net itself are
# held where they are, and weigh in with their mean.
proc trim_net { net } {
  set branches {}
  set held_sum 0.0
  set held_count 0
  foreach load [trim_loads $net] {
    set inst [$load getInst]
    if { [trim_is_flop $load] } {
      set held_sum [expr { $held_sum + [trim_time $load] }]
      incr held_count
    } elseif { [trim_is_block $load] } {
      lappend branches [list $load [trim_time $load] 1 0.0]
    } elseif { [trim_is_node $inst] } {
      lassign [trim_net [[trim_output $inst] getNet]] sum count
      if { $count > 0 } {
        set removable 0.0
        foreach pad [trim_pads_below $load] {
          set removable [expr { $removable + [tcl::mathfunc::max 0.0 {*}[lmap option [trim_quicken $pad] { lindex $option 1 }]] }]
        }
        lappend branches [list $load [expr { $sum / $count }] $count $removable]
      }
    }
  }
  if { [llength $branches] + ($held_count > 0) < 2 } {
    set sum $held_sum
    set count $held_count
    foreach branch $branches {
      lassign $branch load mean weight
      set sum [expr { $sum + $mean * $weight }]
      incr count $weight
    }
    return [list $sum $count]
  }

  set aim [expr { $held_count > 0 ? $held_sum / $held_count : -1e9 }]
  foreach branch $branches {
    lassign $branch load mean weight removable
    set aim [expr { max($aim, $mean - $removable) }]
  }
  set sum $held_sum
  set count $held_count
  set moves {}
  foreach branch $branches {
    lassign $branch load mean weight removable
    set before $mean
    set name [[$load getInst] getName]
    if { $aim - $mean > $::trim_tolerance } {
      set mean [expr { $mean + [trim_delay $load [expr { $aim - $mean }]] }]
    } elseif { $mean - $aim > $::trim_tolerance } {
      set mean [expr { $mean - [trim_advance $load [expr { $mean - $aim }]] }]
    }
    if { $mean != $before } {
      lappend moves [format "%s %+.1f" $name [expr { $mean - $before }]]
    }
    set sum [expr { $sum + $mean * $weight }]
    incr count $weight
  }
  if { [llength $moves] > 0 } {
    utl::info FLW 1005 [format "Clock trim at %s, aim %.1f ps: %s." [$net getName] $aim [join $moves {, }]]
  }
  return [list $sum $count]
}

# clock nets from a root net down, core_clk's from its pin by default
proc trim_clock_nets { {root ""} } {
  if { $root == "" } {
    set root [[[ord::get_db_block] findBTerm core_clk] getNet]
  }
  set nets {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    lappend nets $net
    foreach load [trim_loads $net] {
      set inst [$load getInst]
      if { [trim_is_node $inst] && [[trim_output $inst] getNet] != "NULL" } {
        lappend queue [[trim_output $inst] getNet]
      }
    }
  }
  return $nets
}

# Drivers whose clock pins read over the slew aim are sized up, a step at a time, on core_clk and
# the ring clock. The forwarded clocks' buffers are left as they are.
proc trim_drivers { } {
  set sized 0
  set ring [[[[ord::get_db_block] findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]
  foreach net [concat [trim_clock_nets] [trim_clock_nets $ring]] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set loads [trim_loads $net]
    if { [llength $loads] == 0 } {
      continue
    }
    set inst [$driver getInst]
    set worst [tcl::mathfunc::max {*}[lmap load $loads { trim_slew_at $load }]]
    set original [$inst getMaster]
    while { $worst > $::trim_slew } {
      set larger [trim_resize $inst 1]
      if { $larger == "" || [[ord::get_db] findMaster $larger] == "NULL" } {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $larger]
      set worst [tcl::mathfunc::max {*}[lmap load $loads { trim_slew_at $load }]]
    }
    if { [$inst getMaster] != $original } {
      lappend ::trim_new $inst
      incr sized
    }
  }
  return $sized
}

# A load that its net reaches more than 20 ps after the net's nearest load lies on a detour. It
# gets a driver of its own, of the net driver's kind, beside it on the driver's input, which
# global routing then reaches on a net of its own.
proc trim_detours { } {
  set block [ord::get_db_block]
  set count 0
  foreach net [trim_clock_nets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set loads [trim_loads $net]
    if { [llength $loads] < 2 } {
      continue
    }
    set source [trim_arrival $driver]
    set wires [lmap load $loads { expr { [trim_arrival $load] - $source } }]
    set least [tcl::mathfunc::min {*}$wires]
    foreach load $loads wire $wires {
      if { $wire - $least <= 20.0 || ![trim_is_node [$load getInst]] } {
        continue
      }
      set driver_inst [$driver getInst]
      set name [$driver_inst getName]_near$count
      set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
      lassign [$load getAvgXY] found x y
      $copy setLocation [expr { $x - [[$copy getMaster] getWidth] }] $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$copy findITerm Y] connect $output
      $load disconnect
      $load connect $output
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::trim_new $copy
      utl::info FLW 1001 [format "Clock trim: %s reached %.1f ps after %s's nearest load, given %s." \
        [[$load getInst] getName] [expr { $wire - $least }] $name $name]
      incr count
    }
  }
  return $count
}

# mean, least and latest arrival of each part of the core clock, and the ring flops in shift
proc trim_report { label } {
  set groups [dict create partitions {} registers {} srams {}]
  foreach net [trim_clock_nets] {
    foreach load [trim_loads $net] {
      if { [[[$load getInst] getMaster] getName] == "cmp_channel" } {
        dict lappend groups partitions [trim_time $load]
      } elseif { [trim_is_block $load] } {
        dict lappend groups srams [trim_time $load]
      } elseif { [trim_is_flop $load] } {
        dict lappend groups registers [trim_time $load]
      }
    }
  }
  set ring {}
  foreach net [trim_clock_nets [[[[ord::get_db_block] findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]] {
    foreach load [trim_loads $net] {
      if { [trim_is_flop $load] } {
        lappend ring [trim_pin $load]
      }
    }
  }
  set parts {}
  dict for {group times} $groups {
    if { [llength $times] == 0 } {
      continue
    }
    lappend parts [format "%s %.1f (%.1f to %.1f)" $group [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  lassign [shift_arrivals $ring] mean low high
  lappend parts [format "ring flops in shift %.1f (%.1f to %.1f)" $mean $low $high]
  utl::info FLW 1002 "Clock trim $label, nominal at SS: [join $parts {, }]."
}

# One round of changes, between the incremental global routes of the caller. Nominal delays at
# SS; the flow's derates come back afterwards.
proc trim_round { round } {
  set ::trim_new {}
  array set ::trim_counts {pads 0 quickened 0}
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held [$inst getName]
    }
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  trim_report "round $round before"

  if { $round == 1 } {
    set sized [trim_drivers]
    set detours [trim_detours]
    utl::info FLW 1003 "Clock trim round 1: $sized drivers sized up, $detours detours given a driver."
  } else {
    lassign [trim_net [[$block findBTerm core_clk] getNet]] sum count
    set mean [expr { $sum / $count }]

    # the shared padding takes the mean to the aim
    set shared [lindex [trim_loads [[$block findBTerm core_clk] getNet]] 0]
    if { $mean - $::trim_target > $::trim_tolerance } {
      set mean [expr { $mean - [trim_advance $shared [expr { $mean - $::trim_target }]] }]
    } elseif { $::trim_target - $mean > $::trim_tolerance } {
      set mean [expr { $mean + [trim_delay $shared [expr { $::trim_target - $mean }]] }]
    }
    utl::info FLW 1004 [format "Clock trim round %d: %d pads in, %d quickened, mean %.1f ps expected." \
      $round $::trim_counts(pads) $::trim_counts(quickened) $mean]
  }

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set ::trim_held [concat $held [lmap inst $::trim_new { $inst getName }]]
  return [llength $::trim_new]
}

# global_connect passes by cells held dont_touch (ODB-0383), so the clock cells are held again
# after it
proc trim_hold { } {
  foreach name $::trim_held {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst != "NULL" } {
      $inst setDoNotTouch 1
    }
  }
}

# a round with its new and resized cells placed and globally routed, for the router to draw
proc trim_step { round } {
  global_route -start_incremental
  trim_round $round
  place_only [lmap inst $::trim_new { $inst getName }]
  global_connect
  trim_hold
  global_route -end_incremental
}
