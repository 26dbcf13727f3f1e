# constraints after the tree
# the port budgets count from the mean register arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# core tree trim
source $::env(FLOW_SCRIPTS)/lib/core_tree.tcl
trim_core_tree [[ord::get_db_block] findInst core_tree_root]
estimate_parasitics -placement

proc lane_slack { flops } {
  set setup 1e9
  set hold 1e9
  foreach flop $flops {
    set pin [get_pins [$flop getName]/D]
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold [expr { min($hold, [get_property $pin slack_min]) }]
  }
  return [list $setup $hold]
}

# lane padding
# each lane is delayed until its setup slack at SS and hold slack at FF are equal, which puts
# data minus clock arrival at the centre of the capture window in every lane alike
set block [ord::get_db_block]
set capture [$block findGroup capture_row]
set lanes [dict create]
foreach inst [$capture getInsts] {
  dict lappend lanes [[[$inst findITerm D] getNet] getName] $inst
}

proc add_pads { lanes counts } {
  upvar pad_cell pad_cell
  dict for {net flops} $lanes {
    lassign [[lindex $flops 0] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set pad 0} {$pad < [dict get $counts $net]} {incr pad} {
      set loads {}
      foreach flop $flops {
        lappend loads [get_pins [$flop getName]/D]
      }
      set name lane_pad_[string map {\\ {} [ _ ] _ . _} $net]_[incr ::lane_pads]
      insert_buffer -buffer_cell $pad_cell -load_pins $loads -buffer_name $name -location $location
    }
  }
  estimate_parasitics -placement
}

# the count comes from an estimate of one pad's delay, which each pass measures again from the
# slack that the pads it added moved
set pad_cell BUFx2_ASAP7_75t_L
set pad_step 22.0
set ::lane_pads 0
set offsets [dict create]
dict for {net flops} $lanes {
  lassign [lane_slack $flops] setup hold
  dict set offsets $net [expr { ($setup - $hold) / 2.0 }]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set counts [dict create]
  set added 0
  dict for {net offset} $offsets {
    set count [expr { max(0, int($offset / $pad_step + 0.3)) }]
    dict set counts $net $count
    incr added $count
  }
  if { $added == 0 } {
    break
  }
  add_pads $lanes $counts
  set moved 0.0
  dict for {net flops} $lanes {
    lassign [lane_slack $flops] setup hold
    set offset [expr { ($setup - $hold) / 2.0 }]
    set moved [expr { $moved + [dict get $offsets $net] - $offset }]
    dict set offsets $net $offset
  }
  set pad_step [expr { max(5.0, $moved / $added) }]
  utl::info FLW 942 [format "Lane padding pass %d: %d pads, %.1f ps each." $pass $added $pad_step]
}
dict for {net flops} $lanes {
  lassign [lane_slack $flops] setup hold
  utl::info FLW 940 [format "Lane %s: setup slack %.1f ps, hold slack %.1f ps." $net $setup $hold]
}
utl::info FLW 941 "Lane padding: $::lane_pads cells."

# the padding stays as placed; its supply pins are tied first, since global_connect leaves
# dont_touch cells alone
global_connect
foreach inst [$block getInsts] {
  if { [string match lane_pad_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# tree figures before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_padded.odb
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# scan enable branches
# Branches of the enable's buffer tree that reach about a hundred flops read up to 324 ps of
# slew at FF once routed (run fourth_pass), over the 320 ps limit, on wires that the placement
# estimate reads short. A branch of more than 64 pins is cut into groups of neighbouring pins,
# each on a buffer of the branch driver's kind at its centre, fed from the driver's input.
set branch_limit 64
set branches {}
set queue [list [[$block findBTerm scan_en] getNet]]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend branches $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

set split_buffers 0
foreach net $branches {
  set driver [$net getFirstOutput]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if { $driver == "NULL" || [llength $sinks] <= $branch_limit } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr { ([llength $sinks] + $branch_limit - 1) / $branch_limit }]
  set size [expr { ([llength $sinks] + $groups - 1) / $groups }]
  set source [$driver getInst]
  set input [[$source findITerm A] getNet]
  for { set group 1 } { $group < $groups } { incr group } {
    set members [lrange $sorted [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set x [expr { [::tcl::mathop::+ {*}[lmap sink $members { lindex $sink 0 }]] / [llength $members] }]
    set y [expr { [::tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members] }]
    set name [$source getName]_part$group
    set inst [odb::dbInst_create $block [$source getMaster] $name]
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    foreach sink $members {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $output
    }
    incr split_buffers
  }
}
global_connect
estimate_parasitics -placement
utl::info FLW 944 "Scan enable branches: $split_buffers buffers added."

# setup and hold repair
# the scan hops across the tree's spread take about 4,000 hold buffers, beyond the default cap
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# tree figures
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_min_period
