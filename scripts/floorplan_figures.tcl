source [file join [file dirname [info script]] lib session.tcl]

set level [setting FLOORPLAN_LEVEL cmp_channel]
if { $level == "cmp_channel" } {
  set database [setting CHANNEL_DATABASE build/cmp_channel/results/6_final.odb]
  set top_layer M6
} elseif { $level == "currant_cmp" } {
  set database [setting TOP_DATABASE build/currant_cmp/results/6_final.odb]
  set top_layer M7
} else {
  cannot_run "level $level is not one of cmp_channel, currant_cmp"
}
set database [require_file [project_file $database] "database"]
puts "floorplan figures of $level: $database"
read_db $database
set block [ord::get_db_block]
if { [$block getName] != $level } {
  cannot_run "$database holds [$block getName], not $level"
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc area { box } {
  return [expr { [um [$box dx]] * [um [$box dy]] }]
}

# cells
# Fill and decap cells only occupy free sites, so utilization counts every other standard cell, tap cells
# included. The SLVT share counts the same cells without the taps.
set counts {logic 0 tap 0 fill 0 slvt 0}
set areas {logic 0.0 tap 0.0 fill 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { [regexp {^(FILLER|DECAP)} $name] || [$master getType] == "CORE_SPACER" } {
    set kind fill
  } elseif { [string match TAPCELL* $name] } {
    set kind tap
  } else {
    set kind logic
    if { [string match *_SL $name] } {
      dict incr counts slvt
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]] }]
}
if { [dict get $counts logic] == 0 } {
  cannot_run "$database has no standard cells"
}
set slvt_share [expr { 100.0 * [dict get $counts slvt] / [dict get $counts logic] }]

set rows {}
foreach kind {logic tap fill} {
  lappend rows [list $kind [dict get $counts $kind] [format %.1f [dict get $areas $kind]]]
}
puts ""
print_table {cells count area_um2} $rows
puts [format "SLVT: %d of %d cells (taps, fill and decap left out)" [dict get $counts slvt] [dict get $counts logic]]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" [um [$die dx]] [um [$die dy]] \
  [um [$core dx]] [um [$core dy]] [area $core]]
if { $level == "cmp_channel" } {
  set utilization [expr { 100.0 * ([dict get $areas logic] + [dict get $areas tap]) / [area $core] }]
  set aspect [expr { double([$core dy]) / [$core dx] }]
  puts [format "utilization %.1f%% (standard cells and taps over the core), core height over width %.3f" \
    $utilization $aspect]
}

# channels between partitions
if { $level == "currant_cmp" } {
  set columns {}
  for { set n 0 } { $n < 8 } { incr n } {
    set inst [$block findInst u_chan$n]
    if { $inst == "NULL" } {
      cannot_run "u_chan$n is missing"
    }
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax] [$box yMin] u_chan$n]
  }
  set columns [lsort -integer -index 0 $columns]
  set rows {}
  set widest 0.0
  set narrowest ""
  for { set n 1 } { $n < 8 } { incr n } {
    lassign [lindex $columns [expr { $n - 1 }]] west_min west_max west_y west
    lassign [lindex $columns $n] east_min east_max east_y east
    set width [um [expr { $east_min - $west_max }]]
    lappend rows [list "$west | $east" [format %.3f $width]]
    set widest [expr { max($widest, $width) }]
    set narrowest [expr { $narrowest == "" ? $width : min($narrowest, $width) }]
  }
  puts ""
  print_table {channel width_um} $rows
}

# routing layers
# the highest routing layer of each signal net's wires and special wires, and which nets reach M8 and M9
proc highest_level { net } {
  set highest 0
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      if { $layer != "NULL" } {
        set highest [expr { max($highest, [$layer getRoutingLevel]) }]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" } {
        set highest [expr { max($highest, [$layer getRoutingLevel]) }]
      }
    }
  }
  return $highest
}

set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set per_layer {}
set above {}
set supply_levels {}
foreach net [$block getNets] {
  set highest [highest_level $net]
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_levels $highest
    continue
  }
  if { $highest == 0 } {
    continue
  }
  dict incr per_layer $highest
  if { $highest > $limit } {
    lappend above [$net getName]
  }
}
set rows {}
foreach highest [lsort -integer [dict keys $per_layer]] {
  lappend rows [list [[$tech findRoutingLayer $highest] getName] [dict get $per_layer $highest]]
}
puts ""
print_table {highest_layer signal_nets} $rows
set supply_top [expr { [llength $supply_levels] ? [tcl::mathfunc::max {*}$supply_levels] : 0 }]
puts "supply nets reach [expr { $supply_top ? [[$tech findRoutingLayer $supply_top] getName] : "no layer" }]"
if { [llength $above] > 0 } {
  puts "signal nets above $top_layer: [llength $above], such as [lindex $above 0]"
}

# limits
puts ""
if { $level == "cmp_channel" } {
  judge "partition utilization" $utilization <= 58.0 %
  judge "partition core height over width" $aspect >= 1.95 ""
  judge "partition core height over width" $aspect <= 2.05 ""
}
if { $level == "currant_cmp" } {
  judge "widest channel between partitions" $widest <= 12.0 um
  judge "narrowest channel between partitions" $narrowest >= 0.0 um
}
judge "$level SLVT share" $slvt_share <= 28.0 %
if { [dict size $per_layer] == 0 } {
  cannot_run "$database has no routed signal nets, so its layers cannot be judged"
}
judge "$level signal nets routed above $top_layer" [llength $above] <= 0 nets
finish floorplan_figures
