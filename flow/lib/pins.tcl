proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    set matched [lsort -dictionary $matched]
    if { [llength $matched] == 0 } {
      utl::error FLW 910 "No port matches $pattern."
    }
    lappend names {*}$matched
  }
  return $names
}

proc nearest_track { layer_name coordinate } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [ord::microns_to_dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# spreads the ports evenly from one point of an edge to another, in the order given
proc place_pin_row { side layer patterns from to } {
  set names [port_names $patterns]
  set count [llength $names]
  set die [[ord::get_db_block] getDieArea]
  set step [expr { ($to - $from) / double($count) }]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 0.4
  set i 0
  foreach name $names {
    set along [nearest_track $layer [expr { $from + ($i + 0.5) * $step }]]
    switch $side {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
    }
    if { $side == "north" || $side == "south" } {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr i
  }
  return $names
}

proc place_pin_at { side layer name along } {
  place_pin_row $side $layer [list $name] [expr { $along - 0.5 }] [expr { $along + 0.5 }]
}
