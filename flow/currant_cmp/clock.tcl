# Sourced twice, before and after the tree builder. Before it, the partitions, the SRAMs and the
# ring clock mux leave core_clk, and the partitions leave the ring clock, so that the builder
# balances the top's registers alone; it would otherwise put the macros on a tree of their own,
# balanced apart.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
if { ![info exists ::clock_macros_taken] } {
  foreach iterm [$port_net getITerms] {
    if { [[$iterm getInst] isBlock] || [$iterm getInst] == [$block findInst u_ring_clock_mux.u_mux] } {
      $iterm disconnect
    }
  }

  # The tree builder would clone the ring clock mux, out of reach of its constraints, so a buffer
  # drives the ring net. It is not one of the tree's own buffers, or the builder would take the
  # net as built.
  set mux [$block findInst u_ring_clock_mux.u_mux]
  lassign [$mux getLocation] x y
  set ring_net [[$mux findITerm Y] getNet]
  foreach iterm [$ring_net getITerms] {
    if { [[$iterm getInst] isBlock] } {
      $iterm disconnect
    }
  }
  set ring_root [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L \
    -load_pins [get_pins -of_objects [get_nets [$ring_net getName]] -filter "direction == input"] \
    -buffer_name ring_clock_root -net_name ring_clock_tree \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]

  # the builder is given this net by name, and insert_buffer numbers the names it takes
  [[[$block findInst [get_full_name $ring_root]] findITerm Y] getNet] rename ring_clock_tree

  # register tree
  # The top's own registers get the partition's kind of tree, an H-tree of four levels over the
  # box of its registers from a root under the pin, and the builder makes only the ring tree.
  # Its stock tree spread the registers over 82 ps at the tree stage (run ninth_pass). Each gate
  # goes on its nearest tap without a share: most free groups lie in the band's middle, and a
  # share sent them to far taps, which spread the tree over 84 ps against 29 ps without one.
  source $::env(FLOW_SCRIPTS)/lib/core_tree.tcl
  set xs {}
  set ys {}
  foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set pin_box [[$block findBTerm core_clk] getBBox]
  set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set root_y [expr { [$pin_box yMin] - [ord::microns_to_dbu 6.0] }]
  build_core_tree $port_net [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] [list $root_x $root_y] 4 0
  set ::clock_macros_taken 1
  return
}
set ::clock_tree_built 1

set pad_cell BUFx4_ASAP7_75t_L
# The trunk reaches the partition pins 240 ps before the registers, which leaves it about 300 ps
# from the core_clk pin across half the die. In LVT it took 345 ps, and repeaters on its long
# segments only added their own delay, so its buffers are SLVT.
set trunk_cell BUFx12_ASAP7_75t_SL
set leaf_cell BUFx16f_ASAP7_75t_SL
set centre [[$block getDieArea] xCenter]
set pin_box [[$block findBTerm core_clk] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# sinks
set channel_pins {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "cmp_channel" } {
    lappend channel_pins [$inst findITerm core_clk]
  } elseif { [$master isBlock] } {
    lappend srams $inst
  }
}
set mux [$block findInst u_ring_clock_mux.u_mux]
source $::env(FLOW_SCRIPTS)/lib/top_clock.tcl
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    if { [clock_source $inst] == "core_clk" } {
      lappend core_flops $inst
    } else {
      lappend ring_flops $inst
    }
  }
}

proc new_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc centre_x { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# Four levels over eight leaves at the given x: the root between the middle pair, a buffer over
# each half and each pair, then the leaves, so every leaf sees the same buffers and wire lengths.
proc balanced_tree { prefix input xs y leaf_y cell leaf_cell } {
  set root [new_buffer ${prefix}_0 $cell [expr { ([lindex $xs 3] + [lindex $xs 4]) / 2 }] $y $input]
  set leaves {}
  foreach half {0 1} {
    set x [expr { ([lindex $xs [expr { 4 * $half }]] + [lindex $xs [expr { 4 * $half + 3 }]]) / 2 }]
    set quarter [new_buffer ${prefix}_1_$half $cell $x $y $root]
    foreach pair [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
      set x [expr { ([lindex $xs [expr { 2 * $pair }]] + [lindex $xs [expr { 2 * $pair + 1 }]]) / 2 }]
      set eighth [new_buffer ${prefix}_2_$pair $cell $x $y $quarter]
      foreach n [list [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]] {
        lappend leaves [new_buffer ${prefix}_3_$n $leaf_cell [lindex $xs $n] $leaf_y $eighth]
      }
    }
  }
  return $leaves
}

# partition trunk
# in the gap over the partition row, its leaves right above the partition pins
set channel_pins [lsort -command { apply {{a b} { expr { [centre_x $a] - [centre_x $b] }}} } $channel_pins]
set trunk_y [expr { [[[[lindex $channel_pins 0] getInst] getBBox] yMax] + [ord::microns_to_dbu 3.0] }]
set trunk_net [odb::dbNet_create $block core_clk_trunk_root]
$trunk_net setSigType CLOCK
foreach pin $channel_pins leaf [balanced_tree core_clk_trunk $trunk_net [lmap pin $channel_pins { centre_x $pin }] \
                                  $trunk_y $trunk_y $trunk_cell $leaf_cell] {
  $pin connect $leaf
}

# column taps
# The same tree one row higher, with a leaf in each column's channel midway between the clock
# pins of its two banks, clocks the SRAMs and the flops that the register tree reaches late,
# which sit far out in the columns. It joins the register tree's root, so both share padding.
set column_xs {}
foreach pin $channel_pins {
  set column [[$pin getInst] getBBox]
  set clock_x 0
  set clock_y 0
  foreach sram $srams {
    set box [$sram getBBox]
    if { [$box xMin] >= [$column xMin] - $row_height && [$box xMax] <= [$column xMax] + $row_height } {
      set clock [[$sram findITerm clk] getBBox]
      set clock_x [expr { $clock_x + ([$clock xMin] + [$clock xMax]) / 4 }]
      set clock_y [expr { $clock_y + ([$clock yMin] + [$clock yMax]) / 4 }]
    }
  }
  lappend column_xs $clock_x
}
set column_net [odb::dbNet_create $block core_clk_columns_root]
$column_net setSigType CLOCK
set column_leaves [balanced_tree core_clk_column $column_net $column_xs \
  [expr { $trunk_y + 2 * $row_height }] $clock_y $trunk_cell $trunk_cell]
foreach sram $srams {
  set x [centre_x [$sram findITerm clk]]
  set nearest 0
  foreach column_x $column_xs n {0 1 2 3 4 5 6 7} {
    if { abs($column_x - $x) < abs([lindex $column_xs $nearest] - $x) } {
      set nearest $n
    }
  }
  [$sram findITerm clk] connect [lindex $column_leaves $nearest]
}

# branch point
# The register tree, the column taps and the partition trunk part under the core_clk pin. The
# padding that brings them to their latency comes before the branch, so common-path pessimism
# removal takes most of the derate off the skew.
set pad_x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
set pad_y [ord::dbu_to_microns [expr { [$pin_box yMin] - [ord::microns_to_dbu 4.0] }]]
estimate_parasitics -placement
set tree_roots [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
set shared [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins $tree_roots \
  -buffer_name core_clk_shared_ -net_name core_clk_branch -location [list $pad_x $pad_y]]]
set branch [[[$block findInst $shared] findITerm Y] getNet]
$branch setSigType CLOCK
foreach name {core_clk_trunk core_clk_columns} net [list $trunk_net $column_net] offset {2 3} {
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
  $driver setLocation [expr { [ord::microns_to_dbu $pad_x] - [[$driver getMaster] getWidth] }] \
    [expr { [ord::microns_to_dbu $pad_y] - $offset * $row_height }]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $branch
  [$driver findITerm Y] connect $net
}

# repeaters every 70 um at most on a clock leg, placed back from its loads towards its source
proc repeated_leg { name cell loads from_x from_y to_x to_y } {
  set block [ord::get_db_block]
  set count [expr { int((abs($to_x - $from_x) + abs($to_y - $from_y)) / [ord::microns_to_dbu 70.0]) + 1 }]
  estimate_parasitics -placement
  for { set step $count } { $step >= 1 } { incr step -1 } {
    set fraction [expr { double($step) / ($count + 1) }]
    set x [ord::dbu_to_microns [expr { round($from_x + ($to_x - $from_x) * $fraction) }]]
    set y [ord::dbu_to_microns [expr { round($from_y + ($to_y - $from_y) * $fraction) }]]
    set repeater [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
      -buffer_name ${name}_ -net_name $name -location [list $x $y]]]
    [[[$block findInst $repeater] findITerm Y] getNet] setSigType CLOCK
    set loads [get_pins $repeater/A]
  }
}

# test clock
# In shift the ring flops run on core_clk through the ring clock mux, which joins the branch.
# The mux sits by the west ring pins, about 340 um from the branch, so the leg is repeated;
# unbuffered it read 660 ps of slew at the mux.
[$mux findITerm A1] connect $branch
lassign [$mux getLocation] mux_x mux_y
repeated_leg core_clk_test_leg $trunk_cell [get_pins u_ring_clock_mux.u_mux/A1] \
  [ord::microns_to_dbu $pad_x] [ord::microns_to_dbu $pad_y] $mux_x $mux_y

# ring trunk
# Each partition's ring_clk pin, on its west edge inside the row, gets a leaf in the channel
# beside it, under a tree like the partition trunk's, one row over the row of partitions. Left on
# the tree stage's net, the pins were reached over wires that the estimate drew straight through
# the partitions: u_chan0 saw 386 ps of slew, and the ring into it missed hold by 196 ps once
# routed. The trunk hangs on the ring clock's root buffer, by the mux, through a repeated leg.
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  if { [$iterm getInst] != $mux } {
    set ring_root [$iterm getInst]
  }
}
set ring_pins [lmap pin $channel_pins { [$pin getInst] findITerm ring_clk }]
set channel_gap [expr { [[[[lindex $ring_pins 1] getInst] getBBox] xMin] - [[[[lindex $ring_pins 0] getInst] getBBox] xMax] }]
set ring_xs [lmap pin $ring_pins { expr { [[[$pin getInst] getBBox] xMin] - $channel_gap / 2 } }]
set ring_pin_y [lindex [[lindex $ring_pins 0] getAvgXY] 2]
set ring_trunk_net [odb::dbNet_create $block ring_clk_trunk_root]
$ring_trunk_net setSigType CLOCK
foreach pin $ring_pins leaf [balanced_tree ring_clk_trunk $ring_trunk_net $ring_xs \
                               [expr { $trunk_y + 4 * $row_height }] $ring_pin_y $trunk_cell $trunk_cell] {
  $pin connect $leaf
}
lassign [$ring_root getLocation] root_x root_y
set ring_feed [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] ring_clk_trunk]
$ring_feed setLocation $root_x [expr { $root_y + $row_height }]
$ring_feed setPlacementStatus PLACED
[$ring_feed findITerm A] connect [[$ring_root findITerm Y] getNet]
[$ring_feed findITerm Y] connect $ring_trunk_net
lassign [[$block findInst ring_clk_trunk_0] getLocation] trunk_root_x trunk_root_y
repeated_leg ring_clk_trunk_leg $trunk_cell [get_pins ring_clk_trunk_0/A] \
  $root_x $root_y $trunk_root_x $trunk_root_y
detailed_placement

# nominal arrivals
# the plan's latencies are nominal at SS, so the derates are lifted while the trunk is tuned
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# register tree trim
# Most of the top's registers are free, so the aim is the late end of the leaves, which the
# gated ones can reach. A tap that drives one bank's read gate alone came 30 ps early at its
# least size in the partition's range, so the top's taps may be as small as a BUFx2, and the
# free groups, which stayed 20 ps before the gated ones on LVT cells, may take RVT twins.
trim_core_tree [$block findInst core_tree_root] 0.9 BUFx2 1
estimate_parasitics -placement

# wide leaves
# Leaf nets get no clock layers in global routing, so they share M2 and M3 with the buses. A
# leaf 36 um wide was routed 35 um out of its way there and read 127 ps of slew at TT (run
# fifth_pass). A leaf whose pins span more than 30 um gets a second buffer of its kind on the
# same input, and each buffer goes to the middle of its half's span, so that no pin is farther
# from it than half the span. At the centre of mass a lone pin at the edge of a half was left
# 22.6 um from the buffer, behind four pins beside it, and read 66.0 ps of slew at TT (run
# seventh_pass). Sinks in two groups farther apart than a leaf's reach are parted at the gap.
proc middle { sinks } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
            [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}
set leaf_reach [ord::microns_to_dbu 30.0]
set split 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set wide {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] != "CLOCK" || $driver == "NULL" || [$net isSpecial] } {
      continue
    }
    set leaf [$driver getInst]
    if { ![regexp {^clkbuf_} [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]] } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if { [llength $sinks] < 4 || [lsearch -glob [lmap sink $sinks { [[[lindex $sink 2] getInst] getMaster] getName }] BUF*] >= 0 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $width + $height > $leaf_reach } {
      lappend wide [list $leaf $sinks [expr { $width >= $height ? 0 : 1 }]]
    }
  }
  foreach item $wide {
    lassign $item leaf sinks axis
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr { [llength $sorted] / 2 }]
    set widest 0
    for { set n 1 } { $n < [llength $sorted] } { incr n } {
      set gap [expr { [lindex $sorted $n $axis] - [lindex $sorted [expr { $n - 1 }] $axis] }]
      if { $gap > $widest } {
        set widest $gap
        set gap_at $n
      }
    }
    if { $widest > $leaf_reach } {
      set cut $gap_at
    }
    set near [lrange $sorted 0 [expr { $cut - 1 }]]
    set half [lrange $sorted $cut end]
    lassign [middle $half] centre_x centre_y
    set output [new_buffer [$leaf getName]_split$pass [[$leaf getMaster] getName] $centre_x $centre_y \
      [[$leaf findITerm A] getNet]]
    foreach sink $half {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    lassign [middle $near] centre_x centre_y
    $leaf setLocation [expr { $centre_x - [[$leaf getMaster] getWidth] / 2 }] $centre_y
    incr split
  }
  if { [llength $wide] == 0 } {
    break
  }
}
utl::info FLW 975 "Wide clock leaves split: $split."

# registers far from their buffer
# The tree builder hangs some registers on a net that also feeds its buffers, and its repair of
# long clock nets puts a buffer partway along a leaf. Global routing takes any net with a
# register pin as a leaf and keeps it off the clock layers, so such a net crosses its whole span
# in M2 and M3: axi_wlast sat 63 um from its driver and read 85.5 ps of slew at TT (run
# sixth_pass), and a repair buffer drove the ring reset synchronizer 110 um away at 66.2 ps (run
# eighth_pass, variant c). The registers farther than a leaf's reach from any buffer get a buffer
# of its kind, one for each group of them that lie within a leaf's reach of each other.
proc sink_groups { sinks reach } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set groups {}
  set group {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if { [llength $group] > 0 && [lindex $sink $axis] - [lindex $group end $axis] > $reach } {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  return $groups
}

# The register tree's own nets are left out: its leaves span at most 30 um by construction, and
# its taps drive clock gates, which this step took for far registers and put a stage behind the
# rest, 18 ps late (run tenth_pass).
set hung 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" || [$net isSpecial] ||
       ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
       [string match core_tree_* [[$driver getInst] getName]] } {
    continue
  }
  set far_sinks {}
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match BUF* [$master getName]] || [string match INV* [$master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { ![$master isBlock] && abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach } {
      lappend far_sinks [list $x $y $iterm]
    }
  }
  if { [llength $far_sinks] == 0 } {
    continue
  }
  set count 0
  foreach group [sink_groups $far_sinks $leaf_reach] {
    lassign [middle $group] centre_x centre_y
    set output [new_buffer [[$driver getInst] getName]_hung$count [[[$driver getInst] getMaster] getName] \
      $centre_x $centre_y $net]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
      incr hung
    }
    incr count
  }
}
utl::info FLW 976 "Registers far from their buffer given one of their own: $hung."

# crowded leaves
# The builder moves the ring flip-flops onto a copy of the ring root buffer before it counts the
# sinks, and it builds no tree under the copy. The step above then hung 49 of them on one
# BUFx6f, and 27 read up to 80 ps of slew at TT (run tenth_pass's top). A buffer with more than
# 16 register pins keeps the first 16 along its longer side, and each further group of up to 16
# gets a buffer of its kind beside it on the same input.
set parted 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" || [$net isSpecial] ||
       ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
       [string match core_tree_* [[$driver getInst] getName]] } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if { [llength $sinks] <= 16 } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set leaf [$driver getInst]
  set input [[$leaf findITerm A] getNet]
  for { set first 16 } { $first < [llength $sorted] } { incr first 16 } {
    set group [lrange $sorted $first [expr { $first + 15 }]]
    lassign [middle $group] centre_x centre_y
    set output [new_buffer [$leaf getName]_part[expr { $first / 16 }] [[$leaf getMaster] getName] \
      $centre_x $centre_y $input]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
      incr parted
    }
  }
}
utl::info FLW 964 "Registers parted from crowded clock buffers: $parted."
estimate_parasitics -placement

# the clock gate above a flop, through buffers, if any
proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# late flops to the column taps
# A flop outside any clock gate that the register tree reaches more than 60 ps after its mean,
# which is beyond the tree's own spread, sits far out and moves to the tap of its column. Tree
# buffers left without loads go.
#
# Port registers move too, since on the register tree they would stay over 60 ps late. A tap's
# delay is mostly wire, so it grows with the coupling to the buses beside the column tree, and
# the tree's nets are spaced apart from them below.
set flop_sta [lmap inst $core_flops { sta_pin $inst CLK }]
set tree_mean [lindex [arrivals $flop_sta] 0]
set late_limit 60.0
set moved 0
set far [dict create]
foreach inst $core_flops pin $flop_sta {
  set clock [[$inst findITerm CLK] getNet]
  set driver [[$clock getFirstOutput] getInst]
  if { [get_property $pin arrival_max_rise] < $tree_mean + $late_limit || ![regexp {^BUF} [[$driver getMaster] getName]] ||
       [clock_gate $inst] != "" } {
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set nearest 0
  foreach column_x $column_xs n {0 1 2 3 4 5 6 7} {
    if { abs($column_x - $x) < abs([lindex $column_xs $nearest] - $x) } {
      set nearest $n
    }
  }
  dict lappend far $nearest $inst
  incr moved
}

# each column's far flops hang on a buffer of their own at their centre, so that the wire from
# the SRAM leaf down to the gap does not load the SRAM pins' slew
dict for {column flops} $far {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set x [expr { $x + $flop_x / [llength $flops] }]
    set y [expr { $y + $flop_y / [llength $flops] }]
  }
  set net [new_buffer core_clk_column_flops_$column $trunk_cell $x $y [lindex $column_leaves $column]]
  foreach inst $flops {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
  }
}
set removed 0
while { 1 } {
  set idle {}
  foreach inst [$block getInsts] {
    if { [regexp {^(clkbuf|wire|delaybuf)} [$inst getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
        lappend idle $inst
      }
    }
  }
  if { [llength $idle] == 0 } {
    break
  }
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
estimate_parasitics -placement
utl::info FLW 980 "Column taps: 16 SRAMs and $moved late flops; $removed tree buffers removed."

# padding
# One buffer at a time ahead of the pins in the named variable, which then holds the new
# buffer's input, until the error is below half a buffer's delay; the last buffer is then sized
# for the remainder.
proc pad { name loads_variable location error_script } {
  upvar 1 pad_cell pad_cell $loads_variable loads
  set count 0
  set step 15.0
  set error [uplevel 1 $error_script]
  utl::info FLW 981 [format "%s: %.1f ps to go." $name $error]
  set last ""
  while { $error > $step / 2.0 && $count < 40 } {
    set buffer [get_full_name [insert_buffer -buffer_cell $pad_cell -load_pins $loads \
      -buffer_name ${name}_ -net_name ${name}_net -location $location]]
    set loads [get_pins $buffer/A]
    set last $buffer
    estimate_parasitics -placement
    set before $error
    set error [uplevel 1 $error_script]
    utl::info FLW 982 [format "%s: %d pads, %.1f ps to go." $name [expr { $count + 1 }] $error]
    set step [expr { max(5.0, $before - $error) }]
    incr count
  }
  if { $last != "" } {
    set best_master $pad_cell
    set best_error $error
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L} {
      [[ord::get_db_block] findInst $last] swapMaster [[ord::get_db] findMaster $master]
      set candidate [uplevel 1 $error_script]
      if { abs($candidate) < abs($best_error) } {
        set best_master $master
        set best_error $candidate
      }
    }
    [[ord::get_db_block] findInst $last] swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
  }
  return $count
}

set channel_sta [lmap iterm $channel_pins { sta_pin [$iterm getInst] core_clk }]
set sram_sta [lmap inst $srams { sta_pin $inst clk }]
set column_sta $sram_sta
set tree_sta {}
foreach inst $core_flops pin $flop_sta {
  if { [string match core_clk_column* [[[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] getName]] } {
    lappend column_sta $pin
  } else {
    lappend tree_sta $pin
  }
}
set register_sta [concat $tree_sta $column_sta]
set ring_sta [lmap inst $ring_flops { sta_pin $inst CLK }]
set tree_root [get_pins -of_objects [get_nets [$branch getName]] -filter "direction == input"]
set tree_root [lsearch -all -inline -not -regexp [lmap pin $tree_root { get_full_name $pin }] \
  {^(core_clk_trunk|core_clk_columns|core_clk_test|u_ring_clock_mux)}]
set root [$block findInst [lindex [split [lindex $tree_root 0] /] 0]]
lassign [$root getLocation] root_x root_y
set root_location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# clock gates
# The builder balances the gated branches against the free ones coarsely, so a gate whose flops
# come early by more than half a pad is padded ahead of its clock pin.
set gates [dict create]
set free_sta {}
foreach inst $core_flops pin $flop_sta {
  if { [lsearch -exact $tree_sta $pin] >= 0 } {
    set gate [clock_gate $inst]
    if { $gate == "" } {
      lappend free_sta $pin
    } else {
      dict lappend gates [$gate getName] $pin
    }
  }
}
set gate_loads [dict map {gate pins} $gates { get_pins $gate/CLK }]
set gate_pads 0

# branches
# The registers come after the partition pins by the partition's own latency, the column taps
# follow the register tree, and the gated flops meet the free ones. A pad ahead of one part moves
# the others a little too, so the steps repeat until none pads.
set latency $::env(CHANNEL_LATENCY_PS)
if { ![string is double -strict $latency] } {
  utl::error FLW 984 "No partition core_clk latency from the views: '$latency'."
}
set register_loads [get_pins -of_objects [get_nets [$branch getName]] -filter "direction == input"]
set register_loads [get_pins [lsearch -all -inline -not -regexp [lmap pin $register_loads { get_full_name $pin }] \
  {^(core_clk_trunk|core_clk_test|u_ring_clock_mux)}]]
set channel_loads [get_pins core_clk_trunk/A]
set column_loads [get_pins core_clk_columns/A]
set tree_loads [get_pins $tree_root]

# The SRAMs alone are aimed, 15 ps before the register tree and inside the plan's 20 ps, since
# the fakeram inputs need 50 ps of hold: aimed at the tree, the write data pins of all 16 banks
# missed hold by up to 60 ps at the tree stage and took over 10,000 hold buffers (run
# tenth_pass). The flops on the column taps come a buffer after the SRAMs and are left out of
# the aim, which with both in one mean put the SRAMs 20 ps before the tree (run ninth_pass).
set sram_offset -15.0
set counts [dict create register 0 channel 0 column 0 tree 0]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set added [pad core_clk_register register_loads [list $pad_x [expr { $pad_y - 1.0 }]] {
    expr { $latency - ([lindex [arrivals $register_sta] 0] - [lindex [arrivals $channel_sta] 0]) }
  }]
  dict incr counts register $added
  set count [pad core_clk_channel channel_loads [list $pad_x [expr { $pad_y - 2.0 }]] {
    expr { ([lindex [arrivals $register_sta] 0] - [lindex [arrivals $channel_sta] 0]) - $latency }
  }]
  dict incr counts channel $count
  incr added $count
  set count [pad core_clk_column column_loads [list $pad_x [expr { $pad_y - 3.0 }]] {
    expr { [lindex [arrivals $tree_sta] 0] + $sram_offset - [lindex [arrivals $sram_sta] 0] }
  }]
  dict incr counts column $count
  incr added $count
  set count [pad core_clk_tree tree_loads $root_location {
    expr { [lindex [arrivals $sram_sta] 0] - $sram_offset - [lindex [arrivals $tree_sta] 0] }
  }]
  dict incr counts tree $count
  incr added $count

  dict for {gate pins} $gates {
    set loads [dict get $gate_loads $gate]
    lassign [[$block findInst $gate] getLocation] gate_x gate_y
    set count [pad core_clk_gate loads [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] {
      expr { [lindex [arrivals $free_sta] 0] - [lindex [arrivals $pins] 0] }
    }]
    dict set gate_loads $gate $loads
    incr gate_pads $count
    incr added $count
  }
  if { $added == 0 } {
    break
  }
}

# shared padding up to the planned insertion
set target 544.0
set shared_loads [get_pins $shared/A]
set shared_pads [pad core_clk_shared shared_loads [list $pad_x [expr { $pad_y + 1.0 }]] {
  expr { $target - [lindex [arrivals $register_sta] 0] }
}]

# the ring flops in shift meet the core flops
lassign [$mux getLocation] mux_x mux_y
set test_loads [get_pins u_ring_clock_mux.u_mux/A1]
set test_pads [pad core_clk_test test_loads \
  [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] {
  expr { [lindex [arrivals $register_sta] 0] - [lindex [shift_arrivals $ring_sta] 0] }
}]

# partition rx resets in shift
# In shift each partition's rx reset synchronizer runs on core_clk through the partition's rx
# tree, while the tester may change rx_rst_n_N from 0 ns. The partition's func views do not
# carry that path to the top, and flat timing found it 82.6 ps short of hold at SS and 66.6 ps
# at FF (run sixth_pass), so two delay cells go ahead of each partition's pin, next to the port
# buffer. The path is a synchronizer input with a whole period in func.
set reset_delays {}
for { set n 0 } { $n < 8 } { incr n } {
  set driver [[[[$block findInst u_chan$n] findITerm rx_rst_n] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
  foreach stage {0 1} {
    lappend reset_delays [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins u_chan$n/rx_rst_n] \
      -buffer_name chan${n}_rx_reset_delay -net_name chan${n}_rx_reset_delayed -location $location]
  }
}
utl::info FLW 977 "Partition rx resets: [llength $reset_delays] delay cells."

# trunk spacing
# The trunks run hundreds of um beside the buses on M6. Coupling made up 45 of the 71 fF on the
# column tree's first net in run eighth_pass, variant c, against 17 of 55 fF before, and put the
# column taps 54 ps later at FF, so that a write pointer on a tap missed the port skew limit by
# 16 ps. The trunk nets keep double spacing. The ring trunk does not, since global routing
# stopped on a heap underflow (GRT-0183) after it took the rule off the ring leaves in the
# crowded channels, and the ring's 10 ns has room for the coupling.
create_ndr -name clock_trunk -spacing *2 -width *1
set spaced 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [string match core_clk_* [$net getName]] &&
       ![string match core_clk_column_flops* [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr spaced
  }
}
utl::info FLW 978 "Trunk nets at double spacing: $spaced."

# global_connect passes by cells held dont_touch (ODB-0383), so cells are held after it
global_connect
foreach delay $reset_delays {
  set_dont_touch $delay
}
foreach inst [$block getInsts] {
  if { [regexp {^(core_clk_(trunk|column|shared|tree|register|channel|gate|test)|ring_clk_trunk)} [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
estimate_parasitics -placement

# clock report
utl::info FLW 983 [format "Clock padding: %d shared, %d register, %d tree, %d column, %d partition, %d gate, %d test; %d flops on column taps." \
  [expr { $shared_pads + 1 }] [dict get $counts register] [dict get $counts tree] [dict get $counts column] \
  [dict get $counts channel] $gate_pads $test_pads $moved]
write_clock_report $::env(REPORTS_DIR)/clock_trunk.rpt $latency

# constraints after the tree
# the port budgets count from the mean register arrival, which exists only once the tree is built
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew and capacitance after the tree
# The hold buffers of the tree stage and test_mode, which the flow constraints hold at 0 so that
# the repair would pass its net by while it crosses the die to every partition and the ring clock
# mux, left slew misses on the routed top. A cap of 60 um on the wire length gave 5,076
# repeaters, which crowded the writer's selection by bank 4 so that global routing overflowed.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports test_mode]

# setup and hold repair
# the bank write data and the scan hops take several thousand hold buffers, beyond the default cap
repair_timing_helper -max_buffer_percent 40
source $::env(FLOW_SCRIPTS)/lib/evacuate.tcl
evacuate_macros 2.16 cmp_channel
detailed_placement
check_placement -verbose

# register tree spacing
# The register tree above its leaves takes the trunk rule too, after the repairs, which buffer
# some of its nets. The tree stage estimates every horizontal clock wire at the spaced figures,
# and without the rule the routed H-tree read 98 ps slower at SS than its estimate along one path
# (run tenth_pass's top), so that ring hops in shift missed hold by 34 ps and an input port timed
# against a partition register missed flat hold by 43.8 ps.
set tree_spaced 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getNonDefaultRule] != "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set driver_name [[$driver getInst] getName]
  set in_tree [expr { [string match core_tree_* $driver_name] && ![string match *_leaf* $driver_name] }]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match core_tree_* [[$iterm getInst] getName]] } {
      set in_tree 1
    }
  }
  if { $in_tree } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr tree_spaced
  }
}
utl::info FLW 979 "Register tree nets at double spacing: $tree_spaced."

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
