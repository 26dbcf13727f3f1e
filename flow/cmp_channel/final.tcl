source $::env(FLOW_SCRIPTS)/lib/vt_eco.tcl

# lane centring
# Routing took 27 to 49 ps of setup at SS off the lanes, whose padding was balanced on the tree
# stage's estimate, while their hold at FF stayed over 120 ps (run tenth_pass). A lane whose
# setup slack is under its hold slack takes SLVT twins on its pads, one at a time from the
# capture end, until setup is no longer under hold. A twin changes no wire, and each pad is
# held dont_touch again after its swap.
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

set block [ord::get_db_block]
set lanes [dict create]
foreach inst [[$block findGroup capture_row] getInsts] {
  dict lappend lanes [[$inst findITerm D] getNet] $inst
}
set centred 0
dict for {net flops} $lanes {
  set driver [$net getFirstOutput]
  while { $driver != "NULL" && [string match lane_pad_* [[$driver getInst] getName]] } {
    set pad [$driver getInst]
    lassign [lane_slack $flops] setup hold
    if { $setup >= $hold } {
      break
    }
    $pad setDoNotTouch 0
    incr centred [slvt_twin $pad]
    $pad setDoNotTouch 1
    set driver [[[$pad findITerm A] getNet] getFirstOutput]
  }
  lassign [lane_slack $flops] setup hold
  utl::info FLW 967 [format "Lane %s: setup slack %.1f ps, hold slack %.1f ps." [$net getName] $setup $hold]
}
utl::info FLW 968 "Lane centring: $centred pads on SLVT."
vt_eco_report "after lane centring"
