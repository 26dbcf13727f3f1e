source $::env(FLOW_SCRIPTS)/lib/stitch.tcl
set block [ord::get_db_block]

# port buffers
# each port's buffer goes right inside its pin, so that the driver or load outside sees a short
# wire, and detailed placement legalizes it there
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" } {
    continue
  }
  set buffer ""
  if { [$bterm getIoType] == "INPUT" && [llength [$net getITerms]] == 1 } {
    set buffer [[lindex [$net getITerms] 0] getInst]
  } elseif { [$bterm getIoType] == "OUTPUT" && [$net getFirstOutput] != "NULL" } {
    set buffer [[$net getFirstOutput] getInst]
  }
  if { $buffer == "" || ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 974 "Port buffers: $moved moved to their pins."

# forwarded clocks
# Port buffering leaves the clock inputs alone, so each rx_clk_N gets the buffer that its lanes
# got, placed alike, and all 18 are held, so that the top adds no offset between a channel's
# clock and its lanes.
for { set n 0 } { $n < 8 } { incr n } {
  set lane_buffer [[[[$block findInst u_chan$n] findITerm {rx_data[0]}] getNet] getFirstOutput]
  if { $lane_buffer == "NULL" } {
    utl::error FLW 970 "The rx_data_$n lanes have no port buffer."
  }
  set lane_buffer [$lane_buffer getInst]
  lassign [$lane_buffer getLocation] lane_x y
  set pin [[$block findBTerm rx_clk_$n] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [[$lane_buffer getMaster] getWidth] / 2 }]
  insert_buffer -buffer_cell [[$lane_buffer getMaster] getName] \
    -load_pins [get_pins u_chan$n/rx_clk] -buffer_name rx_clk_${n}_buffer -net_name rx_clk_${n}_buffered \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  global_connect
  foreach iterm [[$block findInst u_chan$n] getITerms] {
    if { [regexp {^rx_(data\[\d+\]|frame|clk)$} [[$iterm getMTerm] getName]] } {
      set_dont_touch [get_cells [[[[$iterm getNet] getFirstOutput] getInst] getName]]
    }
  }
}

source $::env(FLOW_SCRIPTS)/currant_cmp/writer.tcl

# partition broadcasts
# test_mode, scan_en and ring_rst_n enter each partition on its west edge, inside the row, where
# the top has M7 alone. The estimate draws these nets straight through the partitions, while the
# router has to come down the channels, so repair left them far under-buffered (927 ps of slew
# with global-route parasitics). Each pin gets a buffer at the head of its channel, over the row,
# so that the shared net runs in the gap above the row and only the buffer's own wire goes down.
# The ring enters u_chan0 from top_regs on the same edge, and the router drew those nets up to
# 550 ps of slew at SS through the west margin (run seventeenth_pass), so they take buffers too.
set channel_buffers 0
for { set n 0 } { $n < 8 } { incr n } {
  set box [[$block findInst u_chan$n] getBBox]
  set x [ord::dbu_to_microns [expr { [$box xMin] - [ord::microns_to_dbu 5.0] }]]
  set y [ord::dbu_to_microns [expr { [$box yMax] + [ord::microns_to_dbu 2.0] }]]
  set pins {test_mode scan_en ring_rst_n}
  if { $n == 0 } {
    lappend pins ring_in_valid {*}[lmap bit {0 1 2 3 4 5 6 7} { string cat ring_in_data {[} $bit {]} }]
  }
  foreach pin $pins {
    set name chan${n}_[string map {[ _ ] {}} $pin]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_chan$n/$pin] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered -location [list $x $y]
    incr channel_buffers
  }
}
global_connect
utl::info FLW 962 "Partition broadcasts: $channel_buffers buffers over the channels."

# scan chains
# Chains 0 to 3 pass through the partitions. Chains 4 to 7 take the top's own flops, cut into
# eight bands of equal count from south to north: chain k runs east along one band and back west
# along the next, so that it starts and ends near its pins on the west edge. Inside a band the
# flops are taken in columns 5 um wide, up one column and down the next. The ring flops of a
# chain's bands go in as one run where the chain passes nearest, so the chain changes clock
# tree, and takes a lockup latch, only twice.
proc band_order { insts direction } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr { $direction * int([ord::dbu_to_microns $x] / 5.0) }]
    lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc splice_nearest { order run } {
  if { [llength $run] == 0 } {
    return $order
  }
  lassign [[lindex $run 0] getLocation] x y
  set best 0
  set best_distance 1e18
  set index 0
  foreach inst $order {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }

  # The run never ends the chain, since the chain's last flop drives the scan_out port, which is
  # timed on core_clk (run seventeenth_pass ended chain 4 on a ring flop).
  if { $best == [llength $order] - 1 } {
    incr best -1
  }
  return [linsert $order [expr { $best + 1 }] {*}$run]
}

# the flop that a synchronizer's first stage feeds, through inverters and buffers
proc fed_flop { inst } {
  set nets [list [[$inst findITerm QN] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [string match SDF* $master] && [[$iterm getMTerm] getName] == "D" } {
        return $load
      }
      if { [regexp {^(BUF|INV)} $master] && [$iterm isInputSignal] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFL* $master] } {
    utl::error FLW 972 "Falling-edge flop [$inst getName] at the top."
  }
  if { [string match SDF* $master] } {
    set source [clock_source $inst]
    if { $source != "core_clk" && $source != "u_ring_clock_mux.u_mux" } {
      utl::error FLW 971 "Scan flop [$inst getName] is clocked from $source."
    }
    lassign [$inst getLocation] x y
    lappend flops [list $y $inst [expr { $source == "core_clk" }]]
  }
}
set flops [lsort -integer -index 0 $flops]

# Each synchronizer's first stage goes just ahead of the flop that it feeds, in that flop's chain,
# so that its output reaches that flop alone. Taken by location, a first stage that was the only
# ring flop of its band sat between two lockup latches (run seventeenth_pass).
set first_stages [dict create]
set kept {}
foreach item $flops {
  set inst [lindex $item 1]
  if { [string match *stage1* [$inst getName]] } {
    set next [fed_flop $inst]
    if { $next != "" } {
      dict set first_stages [$next getName] $inst
      continue
    }
  }
  lappend kept $item
}
set flops $kept

# scan_out[7:4] are tied low in the RTL, which leaves a tie cell and buffers on each; they go,
# or they would still drive the port's old net beside the chain
foreach chain {4 5 6 7} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set cells {}
  set nets {}
  while { 1 } {
    set driver [[$net getFirstOutput] getInst]
    lappend cells $driver
    if { [string match TIE* [[$driver getMaster] getName]] } {
      break
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      utl::error FLW 975 "scan_out\[$chain\] is driven through [$driver getName], not from a tie."
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

set count [llength $flops]
set chains [dict create]
foreach chain {4 5 6 7} {
  set band [expr { 2 * ($chain - 4) }]
  set order {}
  set ring {}
  foreach part {0 1} direction {1 -1} {
    set first [expr { ($band + $part) * $count / 8 }]
    set last [expr { ($band + $part + 1) * $count / 8 - 1 }]
    set core {}
    foreach item [lrange $flops $first $last] {
      if { [lindex $item 2] } {
        lappend core [lindex $item 1]
      } else {
        lappend ring [lindex $item 1]
      }
    }
    lappend order {*}[band_order $core $direction]
  }
  set order [splice_nearest $order [band_order $ring 1]]
  set order [concat {*}[lmap inst $order {
    if { [dict exists $first_stages [$inst getName]] } {
      list [dict get $first_stages [$inst getName]] $inst
    } else {
      list $inst
    }
  }]]

  # a lockup latch never follows a synchronizer's first stage, which swaps with the flop before it
  for { set index 1 } { $index < [llength $order] - 1 } { incr index } {
    set flop [lindex $order $index]
    set before [lindex $order $index-1]
    if { [string match *stage1* [$flop getName]] &&
         [clock_source $flop] != [clock_source [lindex $order $index+1]] &&
         [clock_source $flop] == [clock_source $before] } {
      set order [lreplace $order $index-1 $index $flop $before]
    }
  }
  dict set chains $chain [stitch_chain $block $chain $order]

  # A top chain feeds the tester rather than another block, so it needs no end latch, and from
  # a falling-edge latch the scan_out budget in functional operation cannot be met: the port
  # buffer takes the last flop's output again and moves to the pin.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [[[$port getNet] getFirstOutput] getInst]
  set latch [[[$buffer findITerm A] getNet] getFirstOutput]
  if { $latch != "NULL" && [regexp {^D[HL]L} [[[$latch getInst] getMaster] getName]] } {
    set latch [$latch getInst]
    set latch_output [[$latch findITerm Q] getNet]
    set data [[$latch findITerm D] getNet]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $latch_output
    [$buffer findITerm A] connect $data
  }
  set box [$port getBBox]
  set core_area [$block getCoreArea]
  $buffer setLocation [expr { max([$box xMin], [$core_area xMin]) }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
global_connect
write_chains $::env(REPORTS_DIR)/scan_chains.rpt $chains

set report [open $::env(REPORTS_DIR)/scan_chains.rpt a]
foreach chain {0 1 2 3} {
  puts $report "chain $chain through u_chan0 to u_chan7 scan_in\[$chain\] scan_out\[$chain\]"
}
close $report
set latches [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] scan_lockup_*]]
utl::info FLW 973 "Scan chains 4 to 7: [join [lmap {chain insts} $chains { llength $insts }] {, }] flops, $latches lockup latches."
