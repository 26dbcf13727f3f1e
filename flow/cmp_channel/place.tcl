# capture row
# each lane's input buffer goes in the first row right over its pin, its rising-edge flop in the
# second row and its falling-edge flop in the third, and detailed placement then legalizes them
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set capture [$block findGroup capture_row]

proc place_over { inst x row } {
  upvar core core row_height row_height site_width site_width
  set width [[$inst getMaster] getWidth]
  set left [expr { $x - $width / 2 }]
  set left [expr { [$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width }]
  $inst setLocation $left [expr { [$core yMin] + $row * $row_height }]
  $inst setPlacementStatus PLACED
}

foreach inst [$capture getInsts] {
  set data [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$data getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "" } {
    set lane_net [[lindex [$driver getITerms] 0] getNet]
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set lane_net [$iterm getNet]
      }
    }
  } else {
    set lane_net $data
  }
  set bterm [lindex [$lane_net getBTerms] 0]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $driver != "" } {
    place_over $driver $x 0
  }
  set row [expr { [string match SDFH* [[$inst getMaster] getName]] ? 1 : 2 }]
  place_over $inst $x $row
}
utl::info FLW 924 "Capture row: [llength [$capture getInsts]] flops placed over their lane pins."

# scan chains
# chain 0 holds the falling-edge capture flops alone, so it stays apart from rising-edge flops
# in every partition of the top's chain; chains 1 to 3 take the core, rx and ring flops in
# that order, cut into three equal parts by location, so that every chain starts in the
# core_clk domain of its scan_in budget
source $::env(FLOW_SCRIPTS)/lib/stitch.tcl
set ::scan_lockups 0
set groups [dict create rx_fall {} rx_rise {} ring {} core {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  set source [clock_source $inst]
  switch -glob -- $source {
    u_rx_clock_mux* { set group [expr { [string match SDFL* $master] ? "rx_fall" : "rx_rise" }] }
    u_ring_clock_mux* { set group ring }
    core_clk { set group core }
    default { utl::error FLW 930 "Scan flop [$inst getName] is clocked from $source." }
  }
  if { [string match SDFL* $master] && $group != "rx_fall" } {
    utl::error FLW 931 "Falling-edge flop [$inst getName] outside the rx domain."
  }
  dict lappend groups $group $inst
}

set band 2.16
set chains [dict create]
dict set chains 0 [serpentine [dict get $groups rx_fall] $band]
set shared {}
foreach group {core rx_rise ring} {
  lappend shared {*}[serpentine [dict get $groups $group] $band]
}
set length [expr { ([llength $shared] + 2) / 3 }]
foreach chain {1 2 3} {
  set first [expr { ($chain - 1) * $length }]
  dict set chains $chain [lrange $shared $first [expr { $first + $length - 1 }]]
}
dict for {chain insts} $chains {
  dict set chains $chain [stitch_chain $block $chain $insts]
}
write_chains $::env(REPORTS_DIR)/scan_chains.rpt $chains
utl::info FLW 932 "Scan chains: [join [lmap {chain insts} $chains { llength $insts }] {, }] flops, $::scan_lockups lockup latches."
