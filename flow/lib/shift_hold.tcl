# Run twice on the tree database, once a mode, since a second SDC read into a session adds to the
# first. In func it writes the setup slack of every timing endpoint; in shift it pads the hold
# misses at their endpoints where func setup can take the delay, and writes the database.
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]
set step $::env(SHIFT_HOLD_STEP)
set slack_file $::env(RESULTS_DIR)/4_cts.func_setup

set ::clock_tree_built 1
read_sdc $::env(SHIFT_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# func: setup slack at every endpoint
if { $step == "func" } {
  set file [open $slack_file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    puts $file "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  close $file
  exit
}

set setup_slack [dict create]
set file [open $slack_file]
while { [gets $file line] >= 0 } {
  dict set setup_slack [lindex $line 0] [lindex $line 1]
}
close $file

# shift: delay cells ahead of each hold miss
# The misses are crossings and chain hops, where the ring or rx tree that the test mux puts on
# core_clk captures later than the core tree launches. A delay cell goes in at the endpoint while
# the endpoint's func setup slack, less the cells already there, keeps 30 ps beyond the cell.
unset_dont_use [get_lib_cells HB*]
set delay_cell $::env(SHIFT_HOLD_CELL)

# the first cell above a register's clock pin that is neither a buffer nor a clock gate: the
# core_clk port, or the clock mux of the ring or rx tree
proc tree_root { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return port
}

# Hops between two trees, which the test mux joins in shift, keep a wider margin: their routed
# hold read 50 to 58 ps below the tree stage's (runs fifth_pass and seventh_pass). Hops inside one
# tree keep the flow's.
proc hold_margin { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if { [get_property $start is_port] || [get_property $end is_port] } {
    return $::env(HOLD_SLACK_MARGIN)
  }
  set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
  set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"]
  if { [llength $launch] != 1 || [llength $capture] != 1 || [tree_root $launch] == [tree_root $capture] } {
    return $::env(HOLD_SLACK_MARGIN)
  }
  return $::env(SHIFT_HOLD_MARGIN)
}
set margin [expr { max($::env(HOLD_SLACK_MARGIN), $::env(SHIFT_HOLD_MARGIN)) }]
set added 0
set skipped [dict create]
set ::shift_hold_used [dict create]
report_worst_slack -min
# Every endpoint under the wider margin is listed. With 5,000 paths a group, the hops inside one
# tree, which keep the flow's margin and are passed by, filled the list, and ring hops at 36 ps
# were never reached (run seventh_pass).
for { set pass 0 } { $pass < 12 } { incr pass } {
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { [get_property $pin is_port] || [dict exists $skipped $name] ||
         [get_property $path slack] >= [hold_margin $path] } {
      continue
    }
    set slack [expr { [dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 1e9 }]
    set used [expr { [dict exists $::shift_hold_used $name] ? [dict get $::shift_hold_used $name] : 0 }]
    if { $slack - $used - $::env(SHIFT_HOLD_CELL_PS) < 30.0 } {
      dict set skipped $name [get_property $path slack]
      continue
    }
    # at the pin itself, since an SRAM's origin lies tens of um from its input pins
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set cell shift_hold_[incr added]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $cell -net_name ${cell}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    dict incr ::shift_hold_used $name $::env(SHIFT_HOLD_CELL_PS)
    incr mended
  }
  utl::info FLW 980 "Shift hold pass $pass: $mended delay cells."
  if { $mended == 0 } {
    break
  }
}
dict for {name slack} $skipped {
  utl::warn FLW 981 "Shift hold at $name ($slack ps) left, func setup has no room."
}
report_worst_slack -min
utl::info FLW 982 "Shift hold: $added delay cells."

detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
