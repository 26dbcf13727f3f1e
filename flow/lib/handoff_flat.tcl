yosys -import
source [file join [file dirname [info script]] handoff.tcl]

set folder $::env(HANDOFF_DIR)

foreach library [corner_libraries currant_cmp slow] {
  read_liberty -lib $library
}
read_verilog [require_file $folder/cmp_channel.v]
read_verilog [require_file $folder/currant_cmp.v]
hierarchy -check -top currant_cmp

proc cell_count { selection } {
  set file $::env(HANDOFF_DIR)/logs/flat_count.txt
  tee -q -o $file select -count $selection
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { ![regexp {^(\d+) objects\.} $text -> number] } {
    fail "unparsed count of $selection: $text"
  }
  return $number
}

# cells before and after
set partition_cells [cell_count cmp_channel/t:*]
set top_cells [cell_count currant_cmp/t:*]
set placements [cell_count currant_cmp/t:cmp_channel]
if { $placements != 8 } {
  fail "currant_cmp.v places cmp_channel $placements times"
}

# partition cells named under their instance with a slash, as in the hierarchical paths
flatten -noscopeinfo -separator /
hierarchy -top currant_cmp
set expected [expr { $top_cells - $placements + $placements * $partition_cells }]
select -assert-count $expected currant_cmp/t:*
select -assert-none currant_cmp/t:cmp_channel

write_verilog -noattr $folder/currant_cmp_flat.v
puts "handoff: currant_cmp_flat.v holds $expected cells, the top's [expr { $top_cells - $placements }] and\
  $placements times the partition's $partition_cells"
