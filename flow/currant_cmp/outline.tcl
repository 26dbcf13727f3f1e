# Top outline from the sizes of the partition and the taller bank. Macros snap to 0.432 um in x
# (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks), so that their pins land on the
# top's tracks.
proc top_outline { channel_width channel_height bank_height } {
  set grid_x 0.432
  set grid_y 2.16
  set margin 1.08

  # partition row
  # plain channels of at most 12 um, about 10 um to each side edge
  set pitch [expr { floor(($channel_width + 12.0) / $grid_x) * $grid_x }]
  set row_left [expr { ceil(10.0 / $grid_x) * $grid_x }]

  # a row of lane port buffers between the south pins and the partitions, under the macro halo
  set row_bottom [expr { 2 * $grid_y }]
  set width [expr { 2 * $row_left + 7 * $pitch + $channel_width }]
  set width [expr { ceil($width / 0.054 - 1e-6) * 0.054 }]

  # banks
  # at least 12 um over the row, for the bus turns into the column and the partition trunk
  set bank_bottom [expr { ceil(($row_bottom + $channel_height + 12.0) / $grid_y) * $grid_y }]

  # north band
  # the writer's eight 128-bit read buses and the distributor's 128-bit write broadcast cross
  # its centre, about 650 nets on M4 and M6 at some 26 usable tracks per um: 25 um, and as
  # much again for the band's own cells
  set band_bottom [expr { $bank_bottom + $bank_height }]
  set core_top [expr { ceil(($band_bottom + 40.0) / 0.27) * 0.27 }]
  set height [expr { $core_top + $margin }]

  return [dict create pitch $pitch row_left $row_left row_bottom $row_bottom \
    bank_bottom $bank_bottom band_bottom $band_bottom width $width height $height margin $margin]
}

proc lef_size { file macro } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if { [string first "MACRO $macro\n" $text] < 0 ||
       ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height] } {
    error "no size of $macro in $file"
  }
  return [list $width $height]
}

# from make: the die and core areas for the partition's and the banks' LEFs
if { [info exists ::argv0] && [file tail $::argv0] == "outline.tcl" } {
  lassign $::argv channel_lef local_lef merged_lef
  lassign [lef_size $channel_lef cmp_channel] channel_width channel_height
  set bank_height [expr { max([lindex [lef_size $local_lef fakeram_256x128] 1],
                              [lindex [lef_size $merged_lef fakeram7_64x256] 1]) }]
  set outline [top_outline $channel_width $channel_height $bank_height]
  set width [format %.3f [dict get $outline width]]
  set height [format %.3f [dict get $outline height]]
  set margin [dict get $outline margin]
  puts [format "0 0 %s %s %.3f %.3f %.3f %.3f" $width $height $margin $margin \
    [expr { $width - $margin }] [expr { $height - $margin }]]
}
