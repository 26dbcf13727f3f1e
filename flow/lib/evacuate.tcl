# Repair puts repeaters of the nets that cross the partition row along their Steiner trees,
# inside macros, further from a legal site than detailed placement searches (DPL-0036). Each
# such cell moves to the nearest edge of the macro's halo first.
#
# The top routes only M7 over a partition, and M7 runs north to south, so a net that has pins on
# both sides of a partition goes round its north edge. A repeater of such a net moves over the
# partition's north edge; in the channel beside it, it drew the route down into the channel and
# back at every partition (run fifth_pass).
proc spans_across { inst left right } {
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      lappend xs $x
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  return [expr { [llength $xs] > 0 && [tcl::mathfunc::min {*}$xs] < $left && [tcl::mathfunc::max {*}$xs] > $right }]
}

proc evacuate_macros { halo { partitions {} } } {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                          [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }] \
                          [expr { [[$inst getMaster] getName] in $partitions }]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  set over 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box $boxes {
      lassign $box left bottom right top partition
      if { $x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top } {
        continue
      }
      if { $partition && [spans_across $inst $left $right] } {
        $inst setLocation $x $top
        incr moved
        incr over
        continue
      }
      set choices [list [list [expr { $x - ($left - $width) }] [expr { $left - $width }] $y] \
                        [list [expr { $right - $x }] $right $y] \
                        [list [expr { $top - $y }] $x $top]]
      if { $bottom - $height >= [$core yMin] } {
        lappend choices [list [expr { $y - ($bottom - $height) }] $x [expr { $bottom - $height }]]
      }
      lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
      set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 990 "Cells moved out of macros: $moved, $over of them over a partition."
}

# Only the named cells move: the rest are held while they are put on legal sites.
# masters by cell name, to find the cells that a repair added or resized
proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells { before } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
      lappend changed $name
    }
  }
  return $changed
}

proc place_only { names } {
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $moving [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  evacuate_macros 2.16 cmp_channel
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
