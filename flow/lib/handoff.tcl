proc fail { message } {
  puts "handoff: $message"
  exit 1
}

proc require_file { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
  }
  return $path
}

# cell and SRAM Liberty of one corner; the SRAMs have a typical view only
proc corner_libraries { level corner } {
  set processes {slow SS typical TT fast FF}
  if { ![dict exists $processes $corner] } {
    fail "corner $corner is not one of [dict keys $processes]"
  }
  set process [dict get $processes $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  set libraries {}
  foreach { group release } $releases {
    foreach threshold {LVT RVT SLVT} {
      lappend libraries $folder/asap7sc7p5t_${group}_${threshold}_${process}_nldm_$release
    }
  }
  if { $level == "currant_cmp" } {
    lappend libraries $folder/fakeram_256x128.lib $folder/fakeram7_64x256.lib
  }
  return [lmap library $libraries { require_file $library }]
}

# The top is timed on the partition's model in the hand-off folder, the view that is handed off.
proc read_libraries { level corner } {
  # the kit's own libraries warn about timing groups on output ports
  suppress_msg 1212
  set libraries [corner_libraries $level $corner]
  if { $level == "currant_cmp" } {
    lappend libraries [require_file $::env(HANDOFF_DIR)/cmp_channel_$corner.lib]
  }
  foreach library $libraries {
    read_liberty $library
  }
}
