# Sourced ahead of the Vt swaps, on the filled database. The router drew a few long nets two to
# five times their placed length on M2 and M3, where the band over the partition row is crowded,
# and the routed repair judges the nets that it changes on estimated wire, so they reached the
# finish stage over the slew limit at SS (run fifteenth_pass: 5 pins, worst 355.7 ps on a net of
# 204 um drawn for 64 um). Each such net gets a buffer halfway between its driver and the pins
# over the aim, which the buffer then drives. Setup and hold are repaired in the same session.
# The router, in a session of its own, draws every net again on new global routes, in about 45
# minutes on 12 threads.
source $::env(FLOW_SCRIPTS)/lib/evacuate.tcl

# Extraction rewrites every wire of its session's database (see vt_eco.tcl), so it runs on a
# copy in a session of its own. The Vt swaps read the result that is loaded last.
proc slew_eco_extract { } {
  set copy $::env(RESULTS_DIR)/6_1_fill_extract.odb
  set ::final_spef $::env(RESULTS_DIR)/6_1_fill.spef
  write_db $copy
  exec env EXTRACT_DATABASE=$copy EXTRACT_SPEF=$::final_spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/lib/extract.tcl \
    >@ stdout 2>@ stderr
  file delete $copy
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::final_spef
  }
}

# load pins over the aim, by net
# Drivers' own pins are left out. The partition's inputs count too, with the cell limit that its
# views give them. Note that the buffer of a long net into u_chan0 can land far from the halfway
# point, out of a bank's halo, which left the driver's side as long as before (run
# sixteenth_pass, third attempt).
proc slew_eco_misses { aim } {
  set_max_transition $aim [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  set misses [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || [get_property $pin direction] != "input" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend misses [$iterm getNet] $pin
  }
  return $misses
}

# clock pins over the aim at TT, by net, from a session of their own (clock_slew.tcl) on the
# database on disk and the wire last extracted
proc clock_slew_misses { database } {
  set list $::env(RESULTS_DIR)/clock_slew.list
  exec env CLOCK_SLEW_DATABASE=$database CLOCK_SLEW_SDC=$::env(RESULTS_DIR)/6_1_fill.sdc \
    CLOCK_SLEW_SPEF=$::final_spef CLOCK_SLEW_LIST=$list \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/lib/clock_slew.tcl \
    >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set misses [dict create]
  set file [open $list]
  foreach line [split [read -nonewline $file] "\n"] {
    lassign $line name pin slew
    set iterm [[$block findInst $name] findITerm $pin]
    dict lappend misses [$iterm getNet] $iterm
  }
  close $file
  return $misses
}

# A register leaf that hangs on a long trunk net sees the slew at the trunk's far end: 16 ring
# node registers on the ring root's copy, 20 to 25 um from it beside the buffers that it feeds,
# read up to 62.5 ps at TT (run eighteenth_pass). The registers of such a net that lie within a
# leaf's reach of its misses move to a buffer of their own at their centre.
proc clock_slew_split { misses } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 15.0]
  set moved 0
  dict for {net iterms} $misses {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set centre_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]

    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $centre_x) + abs($y - $centre_y) <= $reach } {
        lappend loads $iterm
      }
    }

    set name clock_slew_buffer_[$net getId]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SLEW_BUFFER)] $name]
    $inst setLocation [expr { $centre_x - [[$inst getMaster] getWidth] / 2 }] $centre_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 972 "Clock slew ECO: $name drives [llength $loads] register pins of [$net getName]."
    incr moved [llength $loads]

    # the trunk keeps no wire to the pins that it lost
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return $moved
}

proc slew_eco_timing_clean { } {
  return [expr { [sta::worst_slack_cmd min] >= 0.0 && [sta::worst_slack_cmd max] >= 0.0 }]
}

proc slew_eco_report { label } {
  utl::info FLW 980 [format "Slew ECO %s: setup %.1f ps, hold %.1f ps, %d slew misses at %.0f ps." $label \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [sta::max_slew_violation_count] $::env(SLEW_ECO_AIM)]
}

set block [ord::get_db_block]
slew_eco_extract
set misses [slew_eco_misses $::env(SLEW_ECO_AIM)]
slew_eco_report before
set clock_misses [clock_slew_misses $::env(RESULTS_DIR)/6_1_fill.odb]

if { [dict size $misses] > 0 || [dict size $clock_misses] > 0 || ![slew_eco_timing_clean] } {
  set before [cell_masters]

  # the finish stage is not given the platform's filler list, so the fill is put back with the
  # masters that it held
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "CORE_SPACER" } {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  remove_fillers
  # the global router's layers and adjustments of the route stage
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set clock_moved [clock_slew_split $clock_misses]

  # split nets
  set count 0
  dict for {net pins} $misses {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::warn FLW 981 "Slew ECO: $name has no driving cell and is left as it is."
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set load_x [expr { $load_x + $x / [llength $pins] }]
      set load_y [expr { $load_y + $y / [llength $pins] }]
    }
    insert_buffer -buffer_cell $::env(SLEW_ECO_BUFFER) -load_pins $pins \
      -buffer_name slew_eco_buffer -net_name slew_eco_net
    set inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    set buffer [$inst getName]
    $inst setLocation [expr { round(($driver_x + $load_x) / 2) }] [expr { round(($driver_y + $load_y) / 2) }]
    $inst setPlacementStatus PLACED
    utl::info FLW 982 "Slew ECO: $buffer drives [llength $pins] pins of $name from [[$driver getInst] getName]."

    # The net keeps its old wire to the pins that the buffer took, so it is drawn again whole.
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr count
  }

  # timing
  # The route stage repairs in one round at the top, and the router can lengthen what that round
  # changed, so setup and hold are repaired here on the extracted wire, with the route stage's
  # hold margin and delay cells for hold alone, and routed with the split nets.
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
  set_dont_use [get_lib_cells HB*]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
  slew_eco_report repaired

  place_only [changed_cells $before]
  global_connect

  # Access points are taken again for every pin. With those that the route stage stored, the
  # router stopped on a flop's scan enable that no buffer had come near (DRT-1231).
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_slew_eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  set faults [llength [regexp -all -inline {violation type:} [read [open $::env(REPORTS_DIR)/6_slew_eco_drc.rpt]]]]
  if { $faults > 0 || ![design_is_routed] } {
    utl::error FLW 983 "Slew ECO: the route is left with $faults faults or open nets."
  }

  write_db $::env(RESULTS_DIR)/6_1_fill_slew.odb

  filler_placement [dict keys $fillers]
  check_placement
  global_connect

  slew_eco_extract
  slew_eco_misses $::env(SLEW_ECO_AIM)
  slew_eco_report "after, $count nets split and $clock_moved clock pins moved"
  clock_slew_misses $::env(RESULTS_DIR)/6_1_fill_slew.odb
}
