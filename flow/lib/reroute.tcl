# Sourced ahead of the filler cells, in a new session on the repaired database. The extraction
# in the repair's session rewrites every wire of the database without the router's patches and
# with some zero end extensions: in a trial on the partition, the GDS then had 10,185 vias
# without their M2 enclosure and lacked 20 stubs of the database. Every signal wire is therefore
# drawn again from the global-route guides, which the repair kept up to date, in one plain
# detailed route.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
utl::info FLW 994 "Reroute: wires of $cleared nets cleared."
detailed_route -output_drc $::env(REPORTS_DIR)/5_reroute_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if { ![design_is_routed] } {
  utl::error FLW 995 "Reroute: the design has unrouted nets."
}
