# capture row
# each lane's input buffer goes in the first row right over its pin, its rising-edge flop in the
# second row and its falling-edge flop in the third, and detailed placement then legalizes them
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set capture [$block findGroup capture_row]

proc place_over { inst x row } {
  upvar core core row_height row_height site_width site_width
  set width [[$inst getMaster] getWidth]
  set left [expr { $x - $width / 2 }]
  set left [expr { [$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width }]
  $inst setLocation $left [expr { [$core yMin] + $row * $row_height }]
  $inst setPlacementStatus PLACED
}

foreach inst [$capture getInsts] {
  set data [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$data getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "" } {
    set lane_net [[lindex [$driver getITerms] 0] getNet]
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set lane_net [$iterm getNet]
      }
    }
  } else {
    set lane_net $data
  }
  set bterm [lindex [$lane_net getBTerms] 0]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $driver != "" } {
    place_over $driver $x 0
  }
  set row [expr { [string match SDFH* [[$inst getMaster] getName]] ? 1 : 2 }]
  place_over $inst $x $row
}
utl::info FLW 924 "Capture row: [llength [$capture getInsts]] flops placed over their lane pins."
