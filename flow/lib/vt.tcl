# SLVT twins have the layout and pins of their LVT and RVT cells, so a swap changes no wire and
# can be made on a routed database. Cells held dont_touch keep their Vt.
proc slvt_twin { inst } {
  if { [$inst isDoNotTouch] } {
    return 0
  }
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

# A swap that brings hold below zero, or below where it stood, is taken back: on the routed top,
# 24 slew drivers on SLVT took hold from -3.8 to -24.0 ps (run sixth_pass).
proc hold_safe_twin { inst } {
  set master [$inst getMaster]
  set hold_before [sta::worst_slack_cmd min]
  if { ![slvt_twin $inst] } {
    return 0
  }
  set hold_after [sta::worst_slack_cmd min]
  if { $hold_after < 0.0 && $hold_after < $hold_before } {
    $inst swapMaster $master
    return 0
  }
  return 1
}

# The driver of each slew miss takes its SLVT twin. A driver that is SLVT already has the cell
# ahead of it swapped, for a sharper input edge.
proc swap_slew_drivers { } {
  set swapped 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set count 0
    foreach inst [slew_drivers] {
      if { [string match *_75t_SL [[$inst getMaster] getName]] } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getFirstOutput] != "NULL" } {
            incr count [hold_safe_twin [[[$iterm getNet] getFirstOutput] getInst]]
          }
        }
      } else {
        incr count [hold_safe_twin $inst]
      }
    }
    incr swapped $count
    if { $count == 0 } {
      break
    }
  }
  return $swapped
}

# Cells on each setup path under the margin (in ps) take their SLVT twins, a pass at a time. A
# pass that brings hold below zero, or below where it stood, is taken back and ends the swaps.
proc swap_setup_paths { margin } {
  set swapped 0
  for { set pass 0 } { $pass < 6 } { incr pass } {
    set hold_before [sta::worst_slack_cmd min]
    set changed {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [slvt_twin $inst] } {
          lappend changed [list $inst $master]
        }
      }
    }
    if { [llength $changed] == 0 } {
      break
    }
    set hold_after [sta::worst_slack_cmd min]
    if { $hold_after < 0.0 && $hold_after < $hold_before } {
      foreach change $changed {
        [lindex $change 0] swapMaster [lindex $change 1]
      }
      utl::warn FLW 997 [format "Setup swaps of pass %d taken back: hold %.1f ps." $pass [expr { $hold_after * 1e12 }]]
      break
    }
    incr swapped [llength $changed]
  }
  return $swapped
}

proc slower_twin { inst } {
  if { [$inst isDoNotTouch] } {
    return 0
  }
  set master [[$inst getMaster] getName]
  if { ![regsub {_75t_SL$} $master _75t_L twin] && ![regsub {_75t_L$} $master _75t_R twin] } {
    return 0
  }
  if { [[ord::get_db] findMaster $twin] == "NULL" } {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  return 1
}

# Cells on each hold path under the margin (in ps) take their twins of the next slower Vt, a
# path at a time. The swaps of a path are taken back if setup then falls below 3 ps, or below
# where it stood, since sign-off's extraction reads a few ps off this one. The paths' cells are
# listed before any swap, since a swap retimes the design and frees the paths.
proc swap_hold_paths { margin } {
  set swapped 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set paths {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if { ![[$inst getMaster] isBlock] } {
          lappend cells $inst
        }
      }
      lappend paths $cells
    }
    set count 0
    foreach cells $paths {
      set setup_before [sta::worst_slack_cmd max]
      set changed {}
      foreach inst $cells {
        set master [$inst getMaster]
        if { [slower_twin $inst] } {
          lappend changed [list $inst $master]
        }
      }
      set setup_after [sta::worst_slack_cmd max]
      if { $setup_after < 3e-12 && $setup_after < $setup_before } {
        foreach change $changed {
          [lindex $change 0] swapMaster [lindex $change 1]
        }
        continue
      }
      incr count [llength $changed]
    }
    incr swapped $count
    if { $count == 0 } {
      break
    }
  }
  return $swapped
}
