source [file join [file dirname [info script]] handoff.tcl]

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_BUILD)/$level/results/6_final.odb

read_libraries $level $corner
read_db [require_file $database]
read_spef [require_file $::env(HANDOFF_DIR)/$level.spef]

# committed constraints, read as sign-off reads them on the routed layout
set project [file normalize [file join [file dirname [info script]] .. ..]]
set source_file [require_file $project/constraints/$level.$mode.sdc]
set ::clock_tree_built 1
if { [catch { read_sdc $source_file } message] } {
  fail "$source_file: $message"
}

# The kit's clock gate view passes no rising edge while SE is held at 1 (OpenSTA takes its
# conditional arc, which has falling tables only), so in shift the gated registers would drop out
# of the mean. scan_en is set free for the measurement, which moves no clock arrival.
if { $mode == "shift" } {
  unset_case_analysis [get_ports scan_en]
}

# {pin mean {rise {min max} fall {min max}}} of the register nearest the clock's mean arrival, in
# the SDC's time unit from each clock edge
proc reference_arrivals { clock } {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if { $index < 0 } {
    fail "$clock reaches no register through a built tree"
  }
  set pin [lindex $words $index+1]
  set vertex [lindex [$pin vertices] 0]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach transition {rise fall} mark {^ v} {
    foreach side {min max} {
      set times {}
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge]
             && $name == $clock && $edge == $mark } {
          set edge_time [[sta::find_clock $clock] time $transition]
          lappend times [sta::time_sta_ui [expr { [$path arrival] - $edge_time }]]
        }
      }
      $paths finish
      if { [llength $times] == 0 } {
        fail "$clock reaches [get_full_name $pin] with no $side $transition arrival"
      }
      dict set arrivals $transition $side [tcl::mathfunc::$side {*}$times]
    }
  }
  return [list [get_full_name $pin] [mean_clock_arrival $clock] $arrivals]
}

proc comment_lines { text } {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if { [string length "$line $word"] > 110 } {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

proc figure { value } {
  return [format %.1f $value]
}

set source [open $source_file]
set lines [split [string trimright [read $source]] "\n"]
close $source

set run ""
if { [info exists ::env(HANDOFF_RUN)] && $::env(HANDOFF_RUN) != "" } {
  set run " (run $::env(HANDOFF_RUN))"
}

# budgets against the mean register arrival, written out as measured figures
# Sign-off counts each port budget from the clock arrival at the register nearest the mean
# (-reference_pin), the late arrival for -max and the early one for -min. The copy counts from the
# clock edge at the port, so the same arrivals are added to input delays and taken from output delays.
set references {}
set handoff {}
foreach line $lines {
  if { [regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line] } {
    continue
  }

  if { [regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent variable clock] } {
    lassign [reference_arrivals $clock] pin mean arrivals
    dict set references $variable [list $clock $arrivals]
    set used_fall [expr { [lsearch -regexp $lines "\\{\\*\\}\\\$$variable\\s.*-clock_fall"] >= 0 }]
    set text "$clock budgets count from the mean clock arrival at the registers, [figure $mean] ps, as measured\
      on the routed database $database$run with its extracted parasitics at the $corner corner. The register\
      nearest it, $pin, is reached from [figure [dict get $arrivals rise min]] to\
      [figure [dict get $arrivals rise max]] ps after the rising edge"
    if { $used_fall } {
      append text " and from [figure [dict get $arrivals fall min]] to [figure [dict get $arrivals fall max]] ps\
        after the falling edge"
    }
    append text ". Each delay below counts from the clock edge at the $clock port: input delays add the early\
      arrival to -min and the late one to -max, and output delays subtract them."
    foreach comment [comment_lines $text] {
      lappend handoff $indent$comment
    }
    continue
  }

  if { [regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$} $line -> indent command variable rest] } {
    if { ![dict exists $references $variable] } {
      fail "$source_file: \$$variable is not a measured clock reference: $line"
    }
    lassign [dict get $references $variable] clock arrivals
    if { ![regexp {^(.*-(max|min) )(-?[0-9.]+)(\s.*)$} $rest -> head side value tail] } {
      fail "$source_file: no -max or -min figure to write out: $line"
    }
    set transition [expr { [regexp {(^|\s)-clock_fall(\s|$)} $rest] ? "fall" : "rise" }]
    set arrival [dict get $arrivals $transition $side]
    set delay [expr { $command == "set_input_delay" ? $value + $arrival : $value - $arrival }]
    lappend handoff "$indent$command -clock $clock $head[figure $delay]$tail"
    continue
  }

  lappend handoff $line
}

while { [lindex $handoff 0] == "" } {
  set handoff [lrange $handoff 1 end]
}
lappend handoff "" "# the clock trees are built" "set_propagated_clock \[all_clocks\]"

# nothing may be left that only the sign-off install defines
set text [join $handoff "\n"]
foreach word [concat {at_mean_arrival mean_clock_arrival clock_arrival ::env sdc.tcl} \
                [lmap variable [dict keys $references] { string cat \$ $variable }]] {
  if { [string first $word $text] >= 0 } {
    fail "$source_file: the hand-off copy still names $word"
  }
}

set output $::env(HANDOFF_DIR)/$level.$mode.$corner.sdc
set file [open $output w]
puts $file $text
close $file
puts "handoff: $output written from $source_file, [dict size $references] clock references measured"
