# core_clk tree
# The stock builder gave free and gated registers different depths, and its leaves spread 45 ps
# once routed (run sixth_pass), so the partition builds its own: an H-tree of three levels over
# the core, eight taps of about 36 x 36 um, from a root buffer under the pin.
source $::env(FLOW_SCRIPTS)/lib/core_tree.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set net [$block findNet core_clk]
set pin_box [[lindex [$net getBTerms] 0] getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root_y [expr { [$core yMax] - [ord::microns_to_dbu 1.0] }]
build_core_tree $net [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [list $root_x $root_y] 3

# The tree builder makes the rx and ring trees from their clock muxes, and it descends into no
# clock gate from a net it is given, so each gate's output in those domains is given as well. Left
# to a gate alone, 33 receive buffer registers read 358 ps of slew at SS.
set roots {}
set queue [list [[$block findInst u_rx_clock_mux.u_mux] findITerm Y] [[$block findInst u_ring_clock_mux.u_mux] findITerm Y]]
set queue [lmap iterm $queue { $iterm getNet }]
while { [llength $queue] > 0 } {
  set clock_net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend roots [$clock_net getName]
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend queue [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $roots]}"
utl::info FLW 966 "Tree builder roots: [llength $roots] nets in the rx and ring domains."
