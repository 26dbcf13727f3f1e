# core_clk leaf balancing
# the tree builder balances gated branches against free ones coarsely, so the registers of each
# clock net whose mean arrival is early get one more buffer in front of them a pass, until they
# come within about half a buffer of the late group as it stood before the first pass

proc leaf_groups { block clock } {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if { [lsearch [get_property [get_property $pin clocks] name] $clock] < 0 } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $groups
}

proc balance_leaves { block clock cell step passes { target "" } } {
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set groups [leaf_groups $block $clock]
    set means [dict create]
    set all {}
    dict for {net sinks} $groups {
      set sum 0.0
      foreach sink $sinks {
        set sum [expr { $sum + [lindex $sink 1] }]
        lappend all [lindex $sink 1]
      }
      dict set means $net [expr { $sum / [llength $sinks] }]
    }
    set all [lsort -real $all]
    if { $target == "" } {
      set target [lindex $all [expr { int(0.9 * ([llength $all] - 1)) }]]
    }
    if { $pass > 0 && $added > 0 } {
      set moved 0.0
      foreach {pins before} $delayed {
        set sum 0.0
        foreach pin $pins {
          set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
        }
        set moved [expr { $moved + $sum / [llength $pins] - $before }]
      }
      set step [expr { max(5.0, $moved / $added) }]
    }
    utl::info FLW 950 [format "%s pass %d: %d sinks from %.1f to %.1f ps, aimed at %.1f ps, %.1f ps a buffer." \
      $clock $pass [llength $all] [lindex $all 0] [lindex $all end] $target $step]

    set delayed {}
    set added 0
    dict for {net mean} $means {
      if { $mean > $target - 0.6 * $step } {
        continue
      }
      set pins {}
      foreach sink [dict get $groups $net] {
        lappend pins [lindex $sink 0]
      }
      set name clock_balance_[incr ::clock_balance]
      lassign [[[lindex [[$block findNet $net] getITerms] 0] getInst] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      lappend delayed $pins $mean
      incr added
    }
    estimate_parasitics -placement
    utl::info FLW 951 "$clock pass $pass: $added balance buffers."
    if { $added == 0 } {
      break
    }
  }
  return $target
}
