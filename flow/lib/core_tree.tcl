# core_clk register tree
# Every register is reached through the same stages: a root buffer, an H-tree to its taps, one
# clock gate (or a plain buffer in a gate's place for free registers), a drive buffer and a leaf
# buffer of at most 16 registers. Sizing then evens out the wires that differ in length.

# A point over a macro moves to the nearest side of it, 2 um out, since detailed placement would
# otherwise carry the buffer away from its loads.
proc core_tree_free_spot { x y } {
  set margin [ord::microns_to_dbu 2.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    set moves [list [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $margin }] $y] \
                    [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $margin }] $y] \
                    [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $margin }]] \
                    [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $margin }]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc core_tree_buffer { name cell x y input_net } {
  set block [ord::get_db_block]
  lassign [core_tree_free_spot $x $y] x y
  set inst [odb::dbInst_create $block [core_tree_master $cell] $name]
  set master [$inst getMaster]
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
  if { $input_net != "" } {
    [$inst findITerm A] connect $input_net
  }
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc core_tree_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 988 "Core tree: no cell $name."
  }
  return $master
}

proc core_tree_centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# recursive bisection into parts of equal count, cut across the longer side
proc core_tree_split { points parts } {
  if { $parts <= 1 || [llength $points] <= 1 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $points]
  set first_parts [expr { $parts / 2 }]
  set count [expr { int(round([llength $points] * double($first_parts) / $parts)) }]
  return [concat [core_tree_split [lrange $sorted 0 [expr { $count - 1 }]] $first_parts] \
                 [core_tree_split [lrange $sorted $count end] [expr { $parts - $first_parts }]]]
}

proc core_tree_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

# halves until no part spans more than the reach (width plus height, dbu) or has fewer than the
# least count
proc core_tree_compact { points reach { least 1 } } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  if { [llength $points] < 2 * $least || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $reach } {
    return [list $points]
  }
  set parts {}
  foreach half [core_tree_split $points 2] {
    lappend parts {*}[core_tree_compact $half $reach $least]
  }
  return $parts
}

# Leaves of at most 16 registers under one drive buffer, since a gate cell is too weak to drive
# the leaves itself; returns the drive buffer's input as a point. A leaf spans at most 30 um,
# because global routing keeps a net with register pins off the clock layers, and a wide one
# detours on M2 and M3.
proc core_tree_group { group points } {
  set leaves {}
  foreach part [core_tree_split $points [expr { int(ceil([llength $points] / 16.0)) }]] {
    lappend leaves {*}[core_tree_compact $part [ord::microns_to_dbu 30.0]]
  }
  set leaf_inputs {}
  set index 0
  foreach leaf $leaves {
    lassign [core_tree_centroid $leaf] x y
    set inst [core_tree_buffer core_tree_${group}_leaf$index BUFx4_ASAP7_75t_L $x $y ""]
    set output [[$inst findITerm Y] getNet]
    foreach point $leaf {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    lappend leaf_inputs [list $x $y [$inst findITerm A]]
    incr index
  }

  lassign [core_tree_centroid $leaf_inputs] x y
  set inst [core_tree_buffer core_tree_${group}_drive BUFx12_ASAP7_75t_L $x $y ""]
  set output [[$inst findITerm Y] getNet]
  foreach point $leaf_inputs {
    [lindex $point 2] connect $output
  }
  return [list $x $y [$inst findITerm A]]
}

# from the centre of its region, each level cuts the region across the longer side
proc core_tree_h { input_net x0 y0 x1 y1 depth name } {
  set x [expr { ($x0 + $x1) / 2.0 }]
  set y [expr { ($y0 + $y1) / 2.0 }]
  set cell [expr { $depth == 0 ? "BUFx16f_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L" }]
  set inst [core_tree_buffer $name $cell $x $y $input_net]
  set output [[$inst findITerm Y] getNet]
  if { $depth == 0 } {
    return [list [list $x $y $output $inst]]
  }
  set depth [expr { $depth - 1 }]
  if { $x1 - $x0 >= $y1 - $y0 } {
    return [concat [core_tree_h $output $x0 $y0 $x $y1 $depth ${name}0] \
                   [core_tree_h $output $x $y0 $x1 $y1 $depth ${name}1]]
  }
  return [concat [core_tree_h $output $x0 $y0 $x1 $y $depth ${name}0] \
                 [core_tree_h $output $x0 $y $x1 $y1 $depth ${name}1]]
}

# Builds the tree on every register, clock gate and other load of the net, with the H-tree over
# the region {x0 y0 x1 y1} (dbu) and the root buffer at {x y}. Free registers are cut into groups
# of about a gate's size. Loads that are neither registers nor gates (clock mux legs) hang on the
# nearest tap, off the balance of the register groups.
proc build_core_tree { net region root_location depth { tap_share 1.25 } { group_reach 80.0 } } {
  set block [ord::get_db_block]
  set gates {}
  set free_points {}
  set other_loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      lappend gates $inst
    } elseif { [$master isSequential] } {
      lappend free_points [core_tree_point $iterm]
    } else {
      lappend other_loads [core_tree_point $iterm]
    }
  }

  # gated groups, each gate beside its drive buffer at the centre of its leaves
  set gate_points {}
  set index 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$output getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![[[$iterm getInst] getMaster] isSequential] } {
        utl::error FLW 989 "Core tree: [$gate getName] drives [[$iterm getInst] getName], which is no register."
      }
      lappend points [core_tree_point $iterm]
    }
    lassign [core_tree_group g$index $points] x y drive
    $drive connect $output
    set master [$gate getMaster]
    $gate setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
    $gate setPlacementStatus PLACED
    lappend gate_points [list $x $y [$gate findITerm CLK]]
    incr index
  }

  # free groups
  # A group spans at most group_reach um, or its drive buffer reaches its farthest leaves too
  # late: at the top, registers in the gap over u_chan7 came 35 ps after the rest of their group.
  # A group keeps at least 16 registers, since a lighter one came 20 ps early at its least sizes.
  set free_groups {}
  foreach part [core_tree_split $free_points [expr { int(ceil([llength $free_points] / 128.0)) }]] {
    lappend free_groups {*}[core_tree_compact $part [ord::microns_to_dbu $group_reach] 16]
  }
  set index 0
  foreach points $free_groups {
    lassign [core_tree_group f$index $points] x y drive
    set gate [core_tree_buffer core_tree_free$index BUFx2_ASAP7_75t_L $x $y ""]
    $drive connect [[$gate findITerm Y] getNet]
    lappend gate_points [list $x $y [$gate findITerm A]]
    incr index
  }
  foreach point [concat $gate_points $other_loads] {
    [lindex $point 2] disconnect
  }

  # H-tree
  lassign $root_location x y
  set root [core_tree_buffer core_tree_root BUFx12_ASAP7_75t_L $x $y $net]
  set taps [core_tree_h [[$root findITerm Y] getNet] {*}$region $depth core_tree_h]

  # Each gate and other load goes on the nearest tap that has room. A tap takes at most tap_share
  # times an even share (none for 0), because gates stand together where their registers overlap:
  # in the partition 16 of them on one tap came 10 ps after the rest, which sizing could not
  # recover.
  set loads [concat $gate_points $other_loads]
  set room [expr { $tap_share > 0 ? int(ceil($tap_share * [llength $loads] / [llength $taps])) : [llength $loads] }]
  set loaded [dict create]
  foreach point $loads {
    lassign $point x y iterm
    set best ""
    set best_distance 1e12
    foreach tap $taps {
      set name [[lindex $tap 3] getName]
      set distance [expr { abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y) }]
      if { $distance < $best_distance && (![dict exists $loaded $name] || [dict get $loaded $name] < $room) } {
        set best $tap
        set best_distance $distance
      }
    }
    $iterm connect [lindex $best 2]
    dict incr loaded [[lindex $best 3] getName]
  }

  # taps that drive nothing go
  set empty 0
  foreach tap $taps {
    lassign $tap x y output inst
    if { ![dict exists $loaded [$inst getName]] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr empty
    }
  }
  global_connect
  utl::info FLW 985 [format "Core tree: %d gates and %d free groups, %d taps (%d empty removed), %d other loads." \
    [llength $gates] [llength $free_groups] [expr { [llength $taps] - $empty }] $empty [llength $other_loads]]
  return $root
}

# registers below a net, through clock gates and buffers
proc core_tree_registers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend pins {*}[core_tree_registers [[$inst findITerm GCLK] getNet]]
    } elseif { [[$inst getMaster] isSequential] } {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      lappend pins {*}[core_tree_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc core_tree_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# A swap drops the estimated wires of the cell's two nets, which then read as bare pins and 5 to
# 30 ps fast, so both are estimated again after each swap.
proc core_tree_swap { inst master } {
  $inst swapMaster $master
  foreach pin {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [$inst getName]/$pin]]
  }
}

proc core_tree_fit { inst sizes pins target } {
  set best [$inst getMaster]
  set best_error [expr { abs([core_tree_mean $pins] - $target) }]
  foreach size $sizes {
    set master [core_tree_master $size]
    if { $master == [$inst getMaster] } {
      continue
    }
    core_tree_swap $inst $master
    set error [expr { abs([core_tree_mean $pins] - $target) }]
    if { $error < $best_error } {
      set best $master
      set best_error $error
    }
  }
  core_tree_swap $inst $best
}

proc core_tree_spread { label pins } {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  utl::info FLW 986 [format "Core tree %s: %d registers from %.1f to %.1f ps." $label [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Each tap, free-group buffer, drive buffer and leaf in turn takes the size that brings the mean
# arrival of its registers nearest the aim, twice over. The aim is the given quantile of the
# leaves' means (0.5, the median, where gated registers are most), since a leaf that comes late
# behind a gate cell can only be slowed less. Smaller taps may be allowed where a tap drives
# few gates, and slower RVT twins where free registers must wait for gated ones. Returns the aim.
proc trim_core_tree { root { quantile 0.5 } { smallest_tap BUFx6f } { slow_twins 0 } } {
  set leaves {}
  set drives {}
  set free_gates {}
  set taps {}
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [regexp {^core_tree_h[01]*$} $name] } {
      lappend nodes $inst
    } elseif { [string match core_tree_*_leaf* $name] } {
      lappend leaves $inst
    } elseif { [string match core_tree_*_drive $name] } {
      lappend drives $inst
    } elseif { [string match core_tree_free* $name] } {
      lappend free_gates $inst
    }
  }
  # the taps are the H-tree's last level, whose names are the longest
  set depth [tcl::mathfunc::max {*}[lmap inst $nodes { string length [$inst getName] }]]
  foreach inst $nodes {
    if { [string length [$inst getName]] == $depth } {
      lappend taps $inst
    }
  }
  foreach inst [concat $leaves $taps $drives $free_gates] {
    set pins([$inst getName]) [core_tree_registers [[$inst findITerm Y] getNet]]
  }
  set registers [core_tree_registers [[$root findITerm Y] getNet]]
  if { [llength $registers] == 0 || [llength $leaves] == 0 } {
    utl::error FLW 965 "Core tree: no registers below [$root getName]."
  }
  core_tree_spread built $registers

  set means [lsort -real [lmap inst $leaves { core_tree_mean $pins([$inst getName]) }]]
  set target [lindex $means [expr { int($quantile * ([llength $means] - 1) + 0.5) }]]
  set taps_from [lsearch {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f} $smallest_tap]
  set sizes [dict create \
    tap [concat [lrange {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f} $taps_from end] {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}] \
    free {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} \
    drive {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} \
    leaf {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}]
  set sizes [dict map {kind list} $sizes { lmap size $list { string cat $size _ASAP7_75t_L } }]

  # with slow twins, the RVT cells of the three least sizes come first in every list
  if { $slow_twins } {
    set sizes [dict map {kind list} $sizes {
      concat [lmap size [lrange $list 0 2] { string map {_75t_L _75t_R} $size }] $list
    }]
  }
  for { set pass 0 } { $pass < 2 } { incr pass } {
    foreach kind {tap free drive} group [list $taps $free_gates $drives] {
      foreach inst $group {
        core_tree_fit $inst [dict get $sizes $kind] $pins([$inst getName]) $target
      }
    }
    core_tree_spread "taps, gates and drives sized, pass $pass" $registers
    foreach inst $leaves {
      core_tree_fit $inst [dict get $sizes leaf] $pins([$inst getName]) $target
    }
    core_tree_spread "leaves sized, pass $pass" $registers
  }
  utl::info FLW 987 [format "Core tree aimed at %.1f ps." $target]
  return $target
}
