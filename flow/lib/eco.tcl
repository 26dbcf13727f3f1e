# Sourced after detailed routing, in the router's own session, where a second detailed_route
# routes only the nets that the repair changed; from a new session the router took every net as
# new and routed the block again over its own wires. The tree stage repairs with placement
# estimates, which draw long nets straight across the partitions and macros, so the routed
# database is extracted here and repaired at both corners with what the router made.
proc eco_report { label } {
  set misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  utl::info FLW 990 [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses." $label \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] $misses]
  return $misses
}

# extracted parasitics, the same at every corner
proc eco_extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
eco_extract $::env(RESULTS_DIR)/5_2_route.spef
set misses [eco_report before]

# SLVT drivers
# The driver of each slew miss takes the SLVT twin of its cell, whose layout and pins are the
# same, so no wire changes. A driver that is SLVT already has the cell ahead of it swapped, for
# a sharper input edge.
proc slvt_twin { inst } {
  set master [[$inst getMaster] getName]
  if { [regsub {_75t_[LR]$} $master _75t_SL twin] && [[ord::get_db] findMaster $twin] != "NULL" } {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    return 1
  }
  return 0
}

proc slew_drivers { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      if { [llength $driver] == 1 } {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return [dict values $drivers]
}

set swapped 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set count 0
  foreach inst [slew_drivers] {
    if { [slvt_twin $inst] } {
      incr count
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getFirstOutput] != "NULL" } {
        incr count [slvt_twin [[[$iterm getNet] getFirstOutput] getInst]]
      }
    }
  }
  incr swapped $count
  if { $count == 0 } {
    break
  }
}
utl::info FLW 991 "ECO: $swapped slew drivers on SLVT."
set misses [eco_report swapped]

# buffers and sizing
# These need new wires, which only the router's own session routes alone. The repair sees the
# nets that it changes without wire until the router has drawn them, so it repeats on the
# extracted result.
if { ![info exists ::all_args] } {
  utl::error FLW 992 "ECO: buffers are needed, and the router's session is not open."
}
proc eco_clean { misses } {
  return [expr { $misses == 0 && [sta::worst_slack_cmd min] >= 0.0 && [sta::worst_slack_cmd max] >= 0.0 }]
}

for { set round 1 } { $round <= 3 && ![eco_clean $misses] } { incr round } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  eco_report "round $round repaired"

  # only new and resized cells move
  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
      incr changed
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  global_route -end_incremental
  utl::info FLW 993 "ECO round $round: $changed cells new or resized."
  if { $changed == 0 } {
    break
  }
  detailed_route {*}$::all_args

  eco_extract $::env(RESULTS_DIR)/5_2_route.spef
  set misses [eco_report "round $round routed"]
}
