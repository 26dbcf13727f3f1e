source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(CHECK_DATABASE)] } {
  read_db $::env(CHECK_DATABASE)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

set block [ord::get_db_block]
set design [$block getName]
set failures {}
set checked 0

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc expect { condition text } {
  upvar failures failures checked checked
  incr checked
  if { ![uplevel 1 [list expr $condition]] } {
    lappend failures $text
  }
}

proc centre_x { object } {
  set box [$object getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc centre_y { object } {
  set box [$object getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the flop or port that drives a net, looking through buffers and inverters
proc net_source { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        return [net_source [[lindex [$inst getITerms] 0] getNet]]
      }
      return $inst
    }
  }
  return ""
}

# the scan flops whose SI a net reaches, looking through buffers, inverters and lockup latches
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set lockup [expr { [regexp {^D[HL]L} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "D" }]
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend found $inst
    } elseif { [$iterm isInputSignal] && ([is_buffer $inst] || $lockup) } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box xMin] <= [$die xMin] } { return west }
  return inside
}

proc pin_layer { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

proc layer_number { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# targets
# sides and layers of the signal pins, by port name, with the rest of the limits of each level
if { $design == "cmp_channel" } {
  set sides {
    {rx_clk rx_data* rx_frame rx_rst_n rx_credit} south
    {core_clk core_rst_n lb_* mb_* tile_*} north
    {ring_clk ring_rst_n ring_in_* test_mode scan_en scan_in*} west
    {ring_out_* scan_out*} east
  }
  set centred {rx_clk south core_clk north}
  set utilization_range {46.0 56.0}
  set aspect 2.0
  set top_layer M6
  set supply_layer M6
} else {
  set sides {
    {rx_clk_* rx_data_* rx_frame_* rx_rst_n_* rx_credit_*} south
    {core_clk core_rst_n ls_* axi_*} north
    {ring_* test_mode scan_en scan_in* scan_out*} west
  }
  set centred {core_clk north}
  set utilization_range {}
  set aspect {}
  set top_layer M7
  set supply_layer M9
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    if { ![string match TAPCELL* [$master getName]] } {
      incr cells
      if { [string match *_SL [$master getName]] } {
        incr slvt
      }
    }
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "outline %.2f x %.2f um, core %.1f um2, cells %d (%.1f um2), macros %.1f um2, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] $core_area $cells $cell_area $macro_area $utilization]
puts [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr { 100.0 * $slvt / $cells }]]
expect { 100.0 * $slvt / $cells <= 28.0 } "SLVT share above 28%"
if { [llength $utilization_range] == 2 } {
  lassign $utilization_range low high
  expect { $utilization >= $low && $utilization <= $high } \
    [format "placed utilization %.1f%% outside %.0f..%.0f%%" $utilization $low $high]
}
if { $aspect != "" } {
  set ratio [expr { double([$die dy]) / [$die dx] }]
  expect { abs($ratio - $aspect) < 0.05 } [format "outline ratio %.2f, north-south over east-west" $ratio]
}

# pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    if { [llength [$bterm getBPins]] > 0 } {
      expect { [pin_layer $bterm] == $supply_layer } "supply pin $name on [pin_layer $bterm]"
    }
    continue
  }
  set expected ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] && $expected == "" } {
        set expected $side
      }
    }
  }
  if { $expected == "" } {
    expect 0 "pin $name has no side in the floorplan"
    continue
  }
  expect { [pin_side $bterm] == $expected } "pin $name on the [pin_side $bterm] side, not $expected"
  expect { [layer_number [pin_layer $bterm]] <= [layer_number $top_layer] } \
    "pin $name on [pin_layer $bterm], above $top_layer"
}
foreach {name side} $centred {
  set bterm [$block findBTerm $name]
  set offset [expr { [um [centre_x $bterm]] - [um [$die xCenter]] }]
  expect { abs($offset) <= 0.5 } [format "%s is %.2f um off the centre of the %s edge" $name $offset $side]
}

# routing layers
expect { $::env(MAX_ROUTING_LAYER) == $top_layer } \
  "flow routes up to $::env(MAX_ROUTING_LAYER), the floorplan allows $top_layer"
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      expect { [layer_number [[$shape getTechLayer] getName]] <= [layer_number $top_layer] } \
        "net [$net getName] routed above $top_layer"
      break
    }
  }
}

# scan flops and chains
set plain {}
set looped 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # the chains' lockup latches are the only latches allowed
  if { [regexp {^(DFF|DHL|DLL)} $master] && ![string match scan_lockup_* [$inst getName]] } {
    lappend plain [$inst getName]
  }
  if { [string match SDF* $master] } {
    if { [net_source [[$inst findITerm SI] getNet]] == $inst } {
      incr looped
    } else {
      incr stitched
    }
  }
}
expect { [llength $plain] == 0 } "[llength $plain] flops without scan, such as [lindex $plain 0]"
puts "scan flops: $stitched stitched, $looped waiting for stitching"
if { $stitched > 0 } {
  expect { $looped == 0 } "$looped scan flops left out of the chains"
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } {
      continue
    }
    if { $design == "currant_cmp" && $chain < 4 } {
      # chains 0 to 3 pass from partition to partition
      set net [$bterm getNet]
      for { set n 0 } { $n < 8 } { incr n } {
        set macro_pin [[$block findInst u_chan$n] findITerm "scan_in\[$chain\]"]
        expect { [net_source [$macro_pin getNet]] == [$bterm getName] ||
                 ($n > 0 && [net_source [$macro_pin getNet]] == [$block findInst u_chan[expr { $n - 1 }]]) } \
          "chain $chain does not enter u_chan$n from the chain before it"
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      expect { [net_source [$out getNet]] == [$block findInst u_chan7] } "scan_out\[$chain\] is not driven by u_chan7"
      puts "chain from [$bterm getName]: through u_chan0 to u_chan7"
      continue
    }
    set next [scan_loads [$bterm getNet]]
    set length 0
    set last ""
    while { [llength $next] == 1 && $length <= $stitched } {
      set last [lindex $next 0]
      incr length
      set next [scan_loads [[$last findITerm QN] getNet]]
    }
    expect { $length > 0 } "chain from [$bterm getName] reaches no scan flop"
    if { $last != "" } {
      expect { ![string match *stage1* [$last getName]] } \
        "chain from [$bterm getName] ends on a synchronizer's first stage"
      if { $design == "currant_cmp" } {
        set out [$block findBTerm "scan_out\[$chain\]"]
        expect { [net_source [$out getNet]] == $last } "chain from [$bterm getName] does not end on scan_out\[$chain\]"
      }
    }
    puts "chain from [$bterm getName]: $length flops"
  }
}

# capture row
if { $design == "cmp_channel" } {
  set lanes 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^rx_(data\[\d+\]|frame)$} [$bterm getName]] } {
      continue
    }
    incr lanes
    set pin_y [centre_y $bterm]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set load_pins [list $inst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set load_pins {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          lappend load_pins [$load getInst]
        }
      }
      foreach load $load_pins {
        if { [string match SDF* [[$load getMaster] getName]] } {
          set distance [um [expr { [centre_y $load] - $pin_y }]]
          expect { $distance <= 4.0 } [format "capture flop %s is %.1f um from its pin" [$load getName] $distance]
        }
      }
    }
  }
  expect { $lanes == 17 } "$lanes link lanes, expected 17"
}

# macros
if { $design == "currant_cmp" } {
  set pitches {}
  for { set n 0 } { $n < 8 } { incr n } {
    set channel [$block findInst u_chan$n]
    set merged [$block findInst u_mbank$n.u_ram]
    set local [$block findInst u_lbank$n.u_ram]
    foreach inst [list $channel $merged $local] name [list u_chan$n u_mbank$n.u_ram u_lbank$n.u_ram] {
      expect { $inst != "NULL" } "$name is missing"
    }
    if { $channel == "NULL" || $merged == "NULL" || $local == "NULL" } {
      continue
    }
    expect { [$channel getOrient] == "R0" } "u_chan$n is [$channel getOrient], not R0"
    # a row of lane port buffers and the macro halo lie between the core edge and the partitions
    expect { [[$channel getBBox] yMin] - [$core yMin] <= [ord::microns_to_dbu 3.24] } "u_chan$n is not on the south edge"
    lappend pitches [um [[$channel getBBox] xMin]]

    # each bank's pin edge faces the column's inner channel
    foreach bank [list $merged $local] facing {east west} {
      set box [$bank getBBox]
      set pin_x {}
      foreach iterm [$bank getITerms] {
        if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
          set pin_x [centre_x $iterm]
          break
        }
      }
      set edge [expr { abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west" }]
      expect { $edge == $facing } "[$bank getName] has its pins on the $edge edge, not $facing"
      expect { [$box yMin] >= [[$channel getBBox] yMax] } "[$bank getName] is not above u_chan$n"
      expect { [$box xMin] >= [[$channel getBBox] xMin] - [ord::microns_to_dbu 6.0] &&
               [$box xMax] <= [[$channel getBBox] xMax] + [ord::microns_to_dbu 6.0] } \
        "[$bank getName] is outside the column of u_chan$n"
    }
    expect { [[$merged getBBox] xMax] < [[$local getBBox] xMin] } "u_mbank$n.u_ram is not west of u_lbank$n.u_ram"

    # south pins of the channel under the partition's own pins
    foreach iterm [$channel getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![regexp {^(rx_[a-z_]+)(\[\d+\])?$} $pin -> base bit] } {
        continue
      }
      set port ${base}_$n$bit
      set bterm [$block findBTerm $port]
      expect { $bterm != "NULL" } "port $port is missing"
      if { $bterm != "NULL" } {
        set offset [um [expr { [centre_x $bterm] - [centre_x $iterm] }]]
        expect { abs($offset) <= 0.2 } [format "port %s is %.2f um off u_chan%d/%s" $port $offset $n $pin]
      }
    }
  }
  set channel_width [um [[[$block findInst u_chan0] getMaster] getWidth]]
  for { set n 1 } { $n < [llength $pitches] } { incr n } {
    set pitch [expr { [lindex $pitches $n] - [lindex $pitches [expr { $n - 1 }]] }]
    set gap [expr { $pitch - $channel_width }]
    expect { $gap <= 12.0 && $gap > 0.0 } [format "channel of %.2f um west of u_chan%d" $gap $n]
    expect { abs($pitch - ([lindex $pitches 1] - [lindex $pitches 0])) < 0.01 } "uneven pitch at u_chan$n"
  }

  # keep-outs
  # no standard cell within the halo of a macro, so that its pins stay reachable
  set halo [ord::microns_to_dbu 1.0]
  set intruders 0
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
      }
      set cell [$inst getBBox]
      if { [$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
           [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo } {
        incr intruders
      }
    }
  }
  expect { $intruders == 0 } "$intruders standard cells inside macro keep-outs"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 940 "Floorplan check of $design: [llength $failures] of $checked checks failed."
}
utl::info FLW 941 "Floorplan check of $design: $checked checks passed."
