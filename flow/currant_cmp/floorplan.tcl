source $::env(FLOW_SCRIPTS)/lib/pins.tcl
source $::env(FLOW_SCRIPTS)/currant_cmp/outline.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

proc find_macro { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
    utl::error FLW 950 "No macro $name."
  }
  return $inst
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_macro_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# outline
# the die in the configuration comes from the same derivation on the LEF files
lassign [macro_size [find_macro u_chan0]] channel_width channel_height
lassign [macro_size [find_macro u_lbank0.u_ram]] local_width local_height
lassign [macro_size [find_macro u_mbank0.u_ram]] merged_width merged_height
set outline [top_outline $channel_width $channel_height [expr { max($local_height, $merged_height) }]]
dict with outline {}
if { abs([ord::dbu_to_microns [$die dx]] - $width) > 0.001 || abs([ord::dbu_to_microns [$die dy]] - $height) > 0.001 } {
  utl::error FLW 951 "The die is not the $width x $height um that the partition outline needs."
}
set centre [expr { $width / 2.0 }]
utl::info FLW 952 [format "Partition %.3f x %.3f um at a %.3f um pitch (%.3f um channels), die %.3f x %.3f um." \
  $channel_width $channel_height $pitch [expr { $pitch - $channel_width }] $width $height]

# partition row
for { set n 0 } { $n < 8 } { incr n } {
  place_macro_at [find_macro u_chan$n] [expr { $row_left + $n * $pitch }] $row_bottom R0
}

# banks
# each column carries its partition's merged bank on the west, mirrored so that its pins face
# east, and its local bank on the east with its pins facing west, across the column's channel
for { set n 0 } { $n < 8 } { incr n } {
  set column_left [expr { $row_left + $n * $pitch }]
  set local_left [expr { floor(($column_left + $channel_width - $local_width) / 0.432) * 0.432 }]
  place_macro_at [find_macro u_mbank$n.u_ram] $column_left $bank_bottom MY
  place_macro_at [find_macro u_lbank$n.u_ram] $local_left $bank_bottom R0
}

# link pins
# each port of channel N lies on the die edge right under the partition pin it feeds
for { set n 0 } { $n < 8 } { incr n } {
  foreach iterm [[find_macro u_chan$n] getITerms] {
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
# Local spans over the distributor west of the centre, AXI over the writer east of it, clock
# between. Both units serve all eight columns, so their pins are kept near the centre at about
# 0.8 and 0.5 um, which keeps each unit compact.
place_pin_row north M5 {ls_valid ls_ready ls_data[*]} [expr { $centre - 120.0 }] [expr { $centre - 15.0 }]
place_pin_at north M5 core_clk $centre
place_pin_at north M5 core_rst_n [expr { $centre + 2.0 }]
place_pin_row north M5 {axi_aw* axi_w* axi_b*} [expr { $centre + 15.0 }] [expr { $centre + 195.0 }]

# ring and test
# the ring pins face the register node in the band, the partition chains' pins the west pins of
# u_chan0, and the top's own chains, which start and end on the west, the banks' height
place_pin_row west M4 {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]} \
  [expr { $band_bottom + 5.0 }] [expr { $height - 5.0 }]
place_pin_row west M4 {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                       scan_out[0] scan_out[1] scan_out[2] scan_out[3]} \
  [expr { $row_bottom + 0.4 * $channel_height }] [expr { $row_bottom + 0.7 * $channel_height }]
place_pin_row west M4 {scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]
                       scan_in[7] scan_out[7]} [expr { $bank_bottom + 5.0 }] [expr { $band_bottom - 5.0 }]

# partition channels
# Soft blockages keep logic out of the plain channels between partitions. Repair may still put
# buffers there: with hard blockages the repeaters of the nets across the row, which repair puts
# inside the partitions, found no legal site (DPL-0036).
for { set n 0 } { $n < 7 } { incr n } {
  set left [expr { $row_left + $n * $pitch + $channel_width }]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $row_bottom] \
    [ord::microns_to_dbu [expr { $left + $pitch - $channel_width }]] \
    [ord::microns_to_dbu [expr { $row_bottom + $channel_height }]]]
  $blockage setSoft
}
