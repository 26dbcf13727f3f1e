source $::env(FLOW_SCRIPTS)/lib/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre [expr { $width / 2.0 }]

# macros snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks),
# so that partition and bank pins land on the top's tracks
proc snap { microns step } {
  return [expr { round($microns / $step) * $step }]
}

proc find_macro { prefix } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && ([$inst getName] == $prefix ||
         [string match $prefix.* [$inst getName]]) } {
      return $inst
    }
  }
  utl::error FLW 950 "No macro under $prefix."
}

proc place_macro_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# partition row
# eight partitions along the south edge with plain channels of 12 um at most between them
lassign [macro_size [find_macro u_chan0]] channel_width channel_height
set pitch [expr { floor(($channel_width + 12.0) / 0.432) * 0.432 }]
set row_width [expr { 7 * $pitch + $channel_width }]
set row_left [snap [expr { ($width - $row_width) / 2.0 }] 0.432]
set row_bottom [expr { ceil([ord::dbu_to_microns [$core yMin]] / 2.16) * 2.16 }]
for { set n 0 } { $n < 8 } { incr n } {
  place_macro_at [find_macro u_chan$n] [expr { $row_left + $n * $pitch }] $row_bottom R0
}

# banks
# each column carries its partition's merged bank on the west, mirrored so that its pins face
# east, and its local bank on the east with its pins facing west, across the column's channel
set bank_bottom [snap [expr { $row_bottom + $channel_height + 8.0 }] 2.16]
for { set n 0 } { $n < 8 } { incr n } {
  set column_left [expr { $row_left + $n * $pitch }]
  set merged [find_macro u_mbank$n]
  set local [find_macro u_lbank$n]
  lassign [macro_size $local] local_width local_height
  place_macro_at $merged $column_left $bank_bottom MY
  place_macro_at $local [snap [expr { $column_left + $channel_width - $local_width }] 0.432] $bank_bottom R0
}

# link pins
# each port of channel N lies on the die edge right under the partition pin it feeds
for { set n 0 } { $n < 8 } { incr n } {
  set channel [find_macro u_chan$n]
  foreach iterm [$channel getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(rx_[a-z_]+)(\[\d+\])?$} $pin -> base bit] } {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    place_pin_at south M5 ${base}_$n$bit $x
  }
}

# north band
# local spans over the distributor on the west, AXI over the writer on the east, clock between
set margin 20.0
place_pin_row north M5 {ls_valid ls_ready ls_data[*]} $margin [expr { $centre - 20.0 }]
place_pin_at north M5 core_clk $centre
place_pin_at north M5 core_rst_n [expr { $centre + 2.0 }]
place_pin_row north M5 {axi_aw* axi_w* axi_b*} [expr { $centre + 20.0 }] [expr { $width - $margin }]

# ring and test
set band_bottom [expr { $bank_bottom + [lindex [macro_size [find_macro u_lbank0]] 1] }]
place_pin_row west M4 {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]} \
  [expr { $band_bottom + 10.0 }] [expr { $height - 10.0 }]
place_pin_row west M4 {test_mode scan_en scan_in[*] scan_out[*]} \
  [expr { $row_bottom + 20.0 }] [expr { $row_bottom + $channel_height - 20.0 }]

# channels between macros
# soft blockages keep logic out of the routing channels between partitions and between banks,
# while repair buffers may still land there
proc soft_blockage { left bottom right top } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  $blockage setSoft
}
for { set n 0 } { $n < 8 } { incr n } {
  set column_left [expr { $row_left + $n * $pitch }]
  set merged_box [[find_macro u_mbank$n] getBBox]
  set local_box [[find_macro u_lbank$n] getBBox]
  soft_blockage [ord::dbu_to_microns [$merged_box xMax]] $bank_bottom \
    [ord::dbu_to_microns [$local_box xMin]] [ord::dbu_to_microns [$merged_box yMax]]
  if { $n < 7 } {
    soft_blockage [expr { $column_left + $channel_width }] $row_bottom \
      [expr { $column_left + $pitch }] [expr { $row_bottom + $channel_height }]
  }
}
