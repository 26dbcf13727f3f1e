set block [ord::get_db_block]

proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}

proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { int([ord::dbu_to_microns $y] / $band) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc write_chains { file chains } {
  set report [open $file w]
  dict for {chain insts} $chains {
    puts $report "chain $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
  }
  close $report
}

proc lockup_latch { block launch } {
  # open while the launching clock is low after a rising edge, high after a falling one
  set master [expr { [string match SDFL* [[$launch getMaster] getName]] ? "DHLx1_ASAP7_75t_L" : "DLLx1_ASAP7_75t_L" }]
  set name scan_lockup_[incr ::scan_lockups]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect [[$launch findITerm QN] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# a lockup latch joins flops of different clock trees and ends every chain, so each hop from
# one tree to another, inside the block or into the next block, has half a shift period of hold
proc stitch_chain { block chain insts } {
  # a chain never ends on a synchronizer's first stage
  set last [lindex $insts end]
  if { [string match *stage1* [$last getName]] } {
    set insts [concat [lrange $insts 0 end-2] [list $last [lindex $insts end-1]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count [llength $insts]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $insts $index]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $index == $count - 1 || [clock_source $inst] != [clock_source [lindex $insts $index+1]] } {
      set previous [lockup_latch $block $inst]
    }
  }

  # the output port leaves its tie cell for a buffer after the last latch
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block scan_out_buffer_${chain}_y]
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[lindex $insts end] getLocation]
  $buffer setPlacementStatus PLACED
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $output
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if { [regexp {^TIE} [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1 } {
      odb::dbInst_destroy $tie
    }
  }
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  }
  return $insts
}
