set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set misses {}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc project_file { path } {
  return [file join $::project_root $path]
}

proc cannot_run { message } {
  puts "FAIL cannot run: $message"
  exit 2
}

proc require_file { path what } {
  if { ![file readable $path] } {
    cannot_run "$what $path is missing"
  }
  return $path
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# verdicts
proc judge { label value relation limit unit { note "" } } {
  if { $relation == "<=" } {
    set met [expr { $value <= $limit }]
  } else {
    set met [expr { $value >= $limit }]
  }
  set verdict [expr { $met ? "PASS" : "FAIL" }]
  if { !$met } {
    lappend ::misses $label
  }
  if { [string is integer -strict $value] } {
    set figure "$value $unit"
  } else {
    set figure [format [expr { $unit == "" ? "%.3f" : "%.1f %s" }] $value $unit]
  }
  set bound [string trim "$limit $unit"]
  if { $note != "" } {
    set note " ($note)"
  }
  puts "$verdict $label: $figure, limit $relation $bound$note"
}

proc finish { name } {
  if { [llength $::misses] > 0 } {
    puts "$name: [llength $::misses] limits missed"
    exit 1
  }
  puts "$name: every limit met"
  exit 0
}

proc print_table { header rows { channel stdout } } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  foreach row [linsert $rows 0 $header] {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    puts $channel [string trimright [join $line "  "]]
  }
}

proc summary { values } {
  if { [llength $values] == 0 } {
    return {- - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]] \
    [format %.1f [expr { $sum / [llength $values] }]]]
}

# libraries of one corner
# slow and fast are the kit's SS and FF views; the SRAMs have a typical view only
proc read_corner_libraries { corner } {
  set processes {slow SS fast FF}
  if { ![dict exists $processes $corner] } {
    cannot_run "corner $corner is not one of slow, fast"
  }
  set process [dict get $processes $corner]
  if { ![info exists ::env(FLOW_HOME)] } {
    cannot_run "FLOW_HOME is not set"
  }
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # the kit's own libraries warn about timing groups on output ports
  suppress_msg 1212
  # the platform's own releases of each group; the kit holds a later SIMPLE RVT FF file beside them
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  dict for { group release } $releases {
    foreach threshold {LVT RVT SLVT} {
      set file $folder/asap7sc7p5t_${group}_${threshold}_${process}_nldm_$release
      read_liberty [require_file $file "library"]
    }
  }
  foreach sram {fakeram_256x128 fakeram7_64x256} {
    read_liberty [require_file $folder/$sram.lib "SRAM view"]
  }
}

# parasitics of the partition: the flow's extraction, else sign-off's of the same corner
proc channel_parasitics { corner } {
  set spef [project_file [setting CHANNEL_SPEF build/cmp_channel/results/6_final.spef]]
  if { ![file readable $spef] && ![info exists ::env(CHANNEL_SPEF)] } {
    set signoff [project_file build/signoff/cmp_channel/parasitics/$corner.spef]
    if { [file readable $signoff] } {
      set spef $signoff
    }
  }
  return [require_file $spef "partition parasitics"]
}

proc require_linked_cells {} {
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    if { [$inst is_leaf] && [$inst liberty_cell] == "NULL" } {
      set cell [get_property $inst ref_name]
      if { ![regexp {^(TAPCELL|FILLER|DECAP)} $cell] } {
        lappend missing "[get_full_name $inst] ($cell)"
      }
    }
  }
  if { [llength $missing] > 0 } {
    cannot_run "[llength $missing] instances have no timing view, such as [lindex $missing 0]"
  }
}

# the top with the eight partitions as logic, in sta
# returns the parasitics, which the constraints' port loads need read again
# Each partition's networks join the top's at its pins, so the top's file must come first, every time.
proc load_flat { corner } {
  set top_netlist [require_file [project_file [setting TOP_NETLIST build/currant_cmp/results/6_final.v]] "top netlist"]
  set top_spef [require_file [project_file [setting TOP_SPEF build/currant_cmp/results/6_final.spef]] "top parasitics"]
  set channel_netlist [require_file [project_file [setting CHANNEL_NETLIST build/cmp_channel/results/6_final.v]] \
    "partition netlist"]
  set channel_spef [channel_parasitics $corner]
  puts "top: $top_netlist, $top_spef"
  puts "partition: $channel_netlist, $channel_spef"

  read_corner_libraries $corner
  read_verilog $top_netlist
  read_verilog $channel_netlist
  if { [catch { link_design currant_cmp } message] } {
    cannot_run "currant_cmp does not link: $message"
  }
  for { set n 0 } { $n < 8 } { incr n } {
    set inst [get_cells -quiet u_chan$n]
    if { [llength $inst] != 1 || [$inst is_leaf] } {
      cannot_run "u_chan$n is not linked to the partition netlist"
    }
  }
  require_linked_cells

  set parasitics [list {} $top_spef]
  for { set n 0 } { $n < 8 } { incr n } {
    lappend parasitics u_chan$n $channel_spef
  }
  read_parasitics $parasitics
  return $parasitics
}

# the routed partition alone, in openroad
proc load_partition_database { corner } {
  set database [require_file [project_file [setting CHANNEL_DATABASE build/cmp_channel/results/6_final.odb]] \
    "partition database"]
  set spef [channel_parasitics $corner]
  puts "partition: $database, $spef"

  read_corner_libraries $corner
  read_db $database
  require_linked_cells
  read_spef $spef
  return [list {} $spef]
}

# Constraints of the partition that the top's cannot give, each copy under the top's clock names: the cut
# core_clk arc of its clock muxes in func, and the bound on its rx_clk crossings, which stay inside it.
proc apply_partition_constraints { mode } {
  if { $mode != "func" } {
    return
  }
  for { set n 0 } { $n < 8 } { incr n } {
    set_disable_timing -from A1 -to Y [get_cells "u_chan$n/u_rx_clock_mux.u_mux u_chan$n/u_ring_clock_mux.u_mux"]
    foreach { from to } [list rx_clk_$n core_clk core_clk rx_clk_$n] {
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }

  # The top bounds the chain-0 scan input at the partition pin, which is no endpoint in the flat
  # netlist, so the same bound is given through it.
  set scan_inputs [get_pins {u_chan*/scan_in[0]}]
  set_max_delay 10000 -ignore_clock_latency -through $scan_inputs
  set_false_path -hold -through $scan_inputs
}

proc sram_instances {} {
  return [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
}

# Derates go on again after the constraints, so the check does not depend on their being there. The SRAM views
# are typical only and take 10% on their instances.
proc apply_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set srams [sram_instances]
  if { [llength $srams] > 0 } {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
  }
}

proc read_parasitics { parasitics } {
  foreach { path spef } $parasitics {
    if { $path == "" } {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# one mode's constraints with the tree built and every clock propagated
proc read_mode { design mode parasitics } {
  set sdc [require_file [project_file constraints/$design.$mode.sdc] "constraints"]
  set ::clock_tree_built 1
  if { [catch { read_sdc $sdc } message] } {
    cannot_run "$sdc: $message"
  }

  # loads that the constraints set are timed only once the parasitics are read again
  read_parasitics $parasitics

  set_propagated_clock [all_clocks]
  apply_derates
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] && ![$clock is_propagated] } {
      cannot_run "clock [get_name $clock] is not propagated"
    }
  }
  require_annotated
  puts "mode $mode: $sdc"
}

# A driver without parasitics is allowed only where its net has no load (unused SRAM read bits). Nets that
# cross a partition pin join the top's and the partition's networks there, so none may be left partly annotated.
proc require_annotated {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set bare {}
  set partial {}
  foreach line [split $text "\n"] {
    if { [regexp {^Found \d+ unannotated drivers\.$} $line] } {
      set section unannotated
    } elseif { [regexp {^Found \d+ partially unannotated drivers\.$} $line] } {
      set section partial
    } elseif { $section == "unannotated" && [regexp {^ (\S+)$} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        set port [get_ports -quiet $name]
        if { $port != "" } {
          set pin [sta::get_port_pin $port]
        }
      }
      if { $pin == "" } {
        cannot_run "unannotated driver $name is neither a pin nor a port"
      }
      set net [$pin net]
      if { $net != "NULL" && [llength [sta::net_load_pins $net]] > 0 } {
        lappend bare $name
      }
    } elseif { $section == "partial" && [regexp {^ (\S+)$} $line -> name] } {
      lappend partial $name
    } elseif { $section == "partial" && [regexp {^  \S+$} $line] } {
      continue
    } elseif { [string trim $line] != "" } {
      cannot_run "unparsed line in the parasitic annotation report: $line"
    }
  }
  if { $section != "partial" } {
    cannot_run "the parasitic annotation report has no summary"
  }
  if { [llength $bare] > 0 } {
    cannot_run "[llength $bare] loaded nets have no parasitics, such as the net of [lindex $bare 0]"
  }
  if { [llength $partial] > 0 } {
    cannot_run "[llength $partial] nets are partly annotated, such as the net of [lindex $partial 0]"
  }
}

# clock arrivals

# the transition at a register or SRAM clock pin that launches its output
proc active_transition { pin } {
  set vertex [lindex [$pin vertices] 0]
  set transition ""
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] == "Reg Clk to Q" } {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

# path iterators see only what a search has found, so a change of derates needs one first
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# {clock {late early path}} at a pin for one transition there, in ps from each clock's edge, with the latest path
proc clock_arrivals { pin transition } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind] } {
        continue
      }
      if { $kind != "prop" } {
        cannot_run "$clock reaches [get_full_name $pin] as an ideal clock"
      }
      set edge_time [[sta::find_clock $clock] time [expr { $mark == "^" ? "rise" : "fall" }]]
      set time [ps [expr { [$path arrival] - $edge_time }]]
      if { ![dict exists $found $clock] } {
        dict set found $clock [list $time $time $path]
      }
      lassign [dict get $found $clock] late early late_path
      if { $side == "max" && $time > $late } {
        dict set found $clock [list $time $early $path]
      }
      if { $side == "min" && $time < $early } {
        dict set found $clock [list $late $time $late_path]
      }
    }
    $paths finish
  }
  return $found
}

# {pin transition {clock {late early path}}} of every register and SRAM clock pin; clock gates are no sinks
proc clock_sinks {} {
  update_arrivals
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach sram [sram_instances] {
    set pin [$sram find_pin clk]
    if { $pin == "NULL" } {
      cannot_run "SRAM [get_full_name $sram] has no clk pin"
    }
    dict set pins [get_full_name $pin] $pin
  }
  set pins [dict values $pins]
  set sinks {}
  foreach pin $pins {
    set transition [active_transition $pin]
    if { $transition == "" } {
      continue
    }
    set arrivals [clock_arrivals $pin $transition]
    if { [dict size $arrivals] > 0 } {
      lappend sinks [list $pin $transition $arrivals]
    }
  }
  if { [llength $sinks] == 0 } {
    cannot_run "no register or SRAM clock pin is reached by a clock"
  }
  return $sinks
}

# {pin transition late early path} of the sinks of one clock
proc sinks_of { clock sinks } {
  set found {}
  foreach sink $sinks {
    lassign $sink pin transition arrivals
    if { [dict exists $arrivals $clock] } {
      lappend found [list $pin $transition {*}[dict get $arrivals $clock]]
    }
  }
  if { [llength $found] == 0 } {
    cannot_run "no sinks of $clock found"
  }
  return $found
}

# Without a tree every sink hangs on the clock port or the test mux, so the latencies would only be the ideal
# net's. A sink whose path has no buffer or inverter means no tree.
proc require_tree { clock sinks } {
  set bare 0
  set example ""
  foreach sink $sinks {
    set buffered 0
    foreach pin [[lindex $sink 4] pins] {
      set cell [[$pin instance] liberty_cell]
      if { $cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
        set buffered 1
        break
      }
    }
    if { !$buffered } {
      incr bare
      set example [get_full_name [lindex $sink 0]]
    }
  }
  if { $bare > 0 } {
    cannot_run "$clock has no built tree: $bare of [llength $sinks] sinks are reached without a clock buffer,\
      such as $example"
  }
}

# {late early} at the clock's own pin, so that latencies count from the pin
proc port_arrival { clock transition } {
  update_arrivals
  set sources [[sta::find_clock $clock] sources]
  if { [llength $sources] != 1 } {
    cannot_run "$clock has [llength $sources] source pins"
  }
  set pin [lindex $sources 0]
  set arrivals [clock_arrivals $pin $transition]
  if { ![dict exists $arrivals $clock] } {
    cannot_run "$clock has no arrival at its own pin [get_full_name $pin]"
  }
  return [lrange [dict get $arrivals $clock] 0 1]
}
