# Repair puts repeaters of the nets that cross the partition row along their Steiner trees,
# inside macros, further from a legal site than detailed placement searches (DPL-0036). Each
# such cell moves to the nearest edge of the macro's halo first.
proc evacuate_macros { halo } {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                          [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box $boxes {
      lassign $box left bottom right top
      if { $x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top } {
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
  utl::info FLW 990 "Cells moved out of macros: $moved."
}
