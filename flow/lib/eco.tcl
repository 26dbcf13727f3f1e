# Sourced after detailed routing, in the router's own session, where a second detailed_route
# routes only the nets that the repair changed. From a new session the router found no access
# point on a pin that the repair had not touched (DRT-1231) and left 657 spacing faults on M1 and
# M2 after three passes (run thirteenth_pass, second attempt). The tree stage repairs with
# placement estimates, which draw long nets straight across the partitions and macros, so the
# routed database is extracted here and repaired at both corners with what the router made.
proc eco_report { label } {
  set misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  utl::info FLW 990 [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses." $label \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] $misses]
  return $misses
}

# extracted parasitics, the same at every corner
# Extraction rewrites every wire of its session's database without the router's patches, which
# then go missing from the GDS (run sixth_pass), so it runs on a copy in a session of its own.
proc eco_extract { spef } {
  set copy $::env(RESULTS_DIR)/5_2_route_extract.odb
  write_db $copy
  exec env EXTRACT_DATABASE=$copy EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/lib/extract.tcl \
    >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The router's session does not read the flow's barred cells, and repair then used delay cells
# as slew buffers. Only hold repair gets the delay cells.
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
set_propagated_clock [all_clocks]
eco_extract $::env(RESULTS_DIR)/5_2_route.spef
set misses [eco_report before]

if { ![info exists ::all_args] } {
  utl::error FLW 992 "ECO: the clock trim and the repair need new wires, and the router's session is not open."
}

# clock trim on routed wire, top only
# The branches are balanced on the extracted result, and the pads are routed with the first
# round of the repair below, which sees them on estimated wire. Drivers and detours were mended
# on the global routes ahead of the router (route_trim.tcl). The partition's tree is built and
# balanced by its own clock stage, so it is not trimmed.
set trim [expr { [info exists ::env(CLOCK_TRIM)] && $::env(CLOCK_TRIM) }]
if { $trim } {
  source $::env(FLOW_SCRIPTS)/lib/clock_trim.tcl
  trim_step 2
  set misses [eco_report trimmed]
}

# SLVT drivers
source $::env(FLOW_SCRIPTS)/lib/vt.tcl
source $::env(FLOW_SCRIPTS)/lib/evacuate.tcl
set swapped [swap_slew_drivers]
utl::info FLW 991 "ECO: $swapped slew drivers on SLVT."
set misses [eco_report swapped]

# buffers and sizing
# These need new wires, which only the router's own session routes alone. The repair sees the
# nets that it changes without wire until the router has drawn them, so it repeats on the
# extracted result.
proc eco_clean { misses } {
  return [expr { $misses == 0 && [sta::worst_slack_cmd min] >= 0.0 && [sta::worst_slack_cmd max] >= 0.0 }]
}

# ECO_ROUNDS rounds, two unless the level sets fewer: on run eighth_pass's first top the third
# round's setup repair stopped on signal 11 at its first move, after the second round's route,
# and took the stage down with it. What the last round leaves is mended by the finish stage
# (flow/lib/slew_eco.tcl, flow/lib/vt_eco.tcl). With the trim, the first round always routes,
# since the trim's pads are not yet routed.
set rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2 }]
for { set round 1 } { $round <= $rounds && (($trim && $round == 1) || ![eco_clean $misses]) } { incr round } {
  set before [cell_masters]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
  set_dont_use [get_lib_cells HB*]

  # Repair left the first flop of a partition scan chain, behind its scan input and a hold
  # buffer, at 0.5 ps where sign-off read 2.7 ps short (run tenth_pass). A hold buffer on a path
  # still under the margin takes the least delay cell that brings the path to the margin, as
  # long as the path keeps 50 ps of setup; it moves and is routed again as a resized cell. The
  # paths are listed first, since a change retimes the design and frees them.
  set lengthened 0
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend candidates [list [get_property $path endpoint] $inst]
        break
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate endpoint inst
    set master [$inst getMaster]
    foreach cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if { [get_property $endpoint slack_min] >= $::env(ECO_HOLD_MARGIN) || [get_property $endpoint slack_max] < 50.0 } {
        break
      }
    }
    if { [get_property $endpoint slack_max] < 50.0 } {
      $inst swapMaster $master
    } else {
      incr lengthened
    }
  }
  utl::info FLW 969 "ECO: $lengthened hold buffers lengthened to delay cells."
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  eco_report "round $round repaired"

  # only new and resized cells move
  set changed [changed_cells $before]
  place_only $changed
  set changed [llength $changed]
  global_connect
  global_route -end_incremental
  utl::info FLW 993 "ECO round $round: $changed cells new or resized."
  if { $changed == 0 && !($trim && $round == 1) } {
    break
  }
  detailed_route {*}$::all_args

  eco_extract $::env(RESULTS_DIR)/5_2_route.spef
  set misses [eco_report "round $round routed"]

  # the trimmed clock, routed and extracted, as a database of its own for the window check
  if { $trim && $round == 1 } {
    write_db $::env(RESULTS_DIR)/5_2_route_trimmed.odb
  }
}

if { $trim } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  trim_report after
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
