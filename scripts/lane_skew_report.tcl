source [file join [file dirname [info script]] lib session.tcl]

set run [setting LANE_SKEW_RUN ""]
set partition_run [setting LANE_SKEW_PARTITION_RUN $run]
foreach name [list $run $partition_run] {
  if { ![regexp {^[A-Za-z0-9_.-]+$} $name] } {
    cannot_run "LANE_SKEW_RUN and LANE_SKEW_PARTITION_RUN must name runs, not \"$name\""
  }
}
set tables [setting LANE_SKEW_TABLES ""]
set output [project_file [setting LANE_SKEW_RST runs/lane_skew.rst]]
set corner_names {slow SS fast FF}
set instance_count 8

# a figure that the timer could not give shows up as nan, inf or a blank
proc figure { value where } {
  if { ![regexp {^-?[0-9]+(\.[0-9]+)?$} $value] } {
    cannot_run "$where: \"$value\" is no figure"
  }
  return $value
}

proc display_name { path } {
  set build [project_file build]
  if { [string first $build/ $path] == 0 } {
    return [string range $path [string length $build/] end]
  }
  if { [string first $::project_root/ $path] == 0 } {
    return [string range $path [string length $::project_root/] end]
  }
  return [file join {*}[lrange [file split $path] end-2 end]]
}

proc rst_table { channel header rows } {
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
  set border {}
  foreach width $widths {
    lappend border [string repeat = $width]
  }
  set border [join $border "  "]
  puts $channel $border
  set line {}
  foreach cell $header width $widths {
    lappend line [format "%-*s" $width $cell]
  }
  puts $channel [string trimright [join $line "  "]]
  puts $channel $border
  foreach row $rows {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    puts $channel [string trimright [join $line "  "]]
  }
  puts $channel $border
}

proc paragraph { channel text } {
  set line ""
  foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
    if { $line != "" && [string length "$line $word"] > 100 } {
      puts $channel $line
      set line $word
    } elseif { $line == "" } {
      set line $word
    } else {
      append line " $word"
    }
  }
  puts $channel $line
  puts $channel ""
}

proc heading { channel text mark } {
  puts $channel $text
  puts $channel [string repeat $mark [string length $text]]
  puts $channel ""
}

# tables of the sessions, one for each corner
if { [llength $tables] != [dict size $corner_names] } {
  cannot_run "LANE_SKEW_TABLES names [llength $tables] tables, not one for each of [dict keys $corner_names]"
}
set files {}
set limits {}
set results {}
foreach table $tables {
  set table [require_file [project_file $table] "lane skew table"]
  set channel [open $table r]
  set text [read $channel]
  close $channel

  set corner ""
  set lanes {}
  set instances {}
  set number 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    incr number
    set fields [split $line "\t"]
    set where "$table line $number"
    switch -- [lindex $fields 0] {
      corner {
        set corner [lindex $fields 1]
        if { ![dict exists $corner_names $corner] || [info exists seen($corner)] } {
          cannot_run "$where: corner \"$corner\" is not one of [dict keys $corner_names] read once"
        }
        set seen($corner) 1
      }
      level {
        if { [lindex $fields 1] != "flat" } {
          cannot_run "$where: the report covers the flat design only, not the [lindex $fields 1] level"
        }
      }
      design {
        if { [lindex $fields 1] != "currant_cmp" } {
          cannot_run "$where: the report covers currant_cmp only, not [lindex $fields 1]"
        }
      }
      database - parasitics - constraints {
        set path [lindex $fields 1]
        if { [llength $fields] != 2 || ![file readable $path] } {
          cannot_run "$where: [lindex $fields 0] file \"$path\" is missing"
        }
        dict lappend files $path $corner
      }
      limit {
        lassign $fields - name value
        if { [llength $fields] != 3 || [lsearch {spread insertion} $name] < 0 } {
          cannot_run "$where: unparsed limit"
        }
        figure $value $where
        if { [dict exists $limits $name] && [dict get $limits $name] != $value } {
          cannot_run "$where: the $name limit differs between the corners"
        }
        dict set limits $name $value
      }
      lane {
        if { [llength $fields] != 13 } {
          cannot_run "$where: a lane takes 13 fields, not [llength $fields]"
        }
        foreach value [lrange $fields 3 end] {
          figure $value $where
        }
        lappend lanes [lrange $fields 1 end]
      }
      instance {
        if { [llength $fields] != 8 || [lsearch {PASS FAIL} [lindex $fields 7]] < 0 } {
          cannot_run "$where: unparsed instance record"
        }
        foreach value [lrange $fields 3 6] {
          figure $value $where
        }
        lappend instances [lrange $fields 1 end]
      }
      default {
        cannot_run "$where: unparsed line"
      }
    }
    if { $corner == "" } {
      cannot_run "$where: the table does not begin with its corner"
    }
  }
  if { ![dict exists $limits spread] || ![dict exists $limits insertion] } {
    cannot_run "$table: the limits are missing"
  }

  # every instance with its 17 lanes in order
  if { [llength $instances] != $instance_count } {
    cannot_run "$table: [llength $instances] instances instead of $instance_count"
  }
  set index 0
  for { set n 0 } { $n < $instance_count } { incr n } {
    lassign [lindex $instances $n] name clock count
    if { $name != "u_chan$n" || $clock != "rx_clk_$n" || ![string is integer -strict $count] || $count < 17 } {
      cannot_run "$table: instance record [expr { $n + 1 }] is $name on $clock with $count flip-flops"
    }
    set names {}
    for { set bit 0 } { $bit < 16 } { incr bit } {
      lappend names "rx_data_$n\[$bit\]"
    }
    lappend names rx_frame_$n
    foreach lane $names {
      if { [lrange [lindex $lanes $index] 0 1] != [list $name $lane] } {
        cannot_run "$table: lane $lane of $name is missing or out of order"
      }
      incr index
    }
  }
  if { $index != [llength $lanes] } {
    cannot_run "$table: [expr { [llength $lanes] - $index }] lanes belong to no instance"
  }
  dict set results $corner [list $lanes $instances]
}

# checksums identify the files, which are not kept with the repository
set file_rows {}
dict for { path corners } $files {
  if { [catch { exec sha1sum $path } digest] } {
    cannot_run "no checksum of $path: $digest"
  }
  set names {}
  foreach corner [dict keys $corner_names] {
    if { [lsearch $corners $corner] >= 0 } {
      lappend names [dict get $corner_names $corner]
    }
  }
  lappend file_rows [list [display_name $path] [lindex $digest 0] [join $names ", "]]
}

# summary rows and worst figures
set spread_limit [dict get $limits spread]
set insertion_limit [dict get $limits insertion]
set summary_rows {}
set worst_lines {}
set misses 0
dict for { corner result } $results {
  lassign $result lanes instances
  set corner_name [dict get $corner_names $corner]
  set worst_spread {}
  set worst_insertion {}
  foreach instance $instances {
    lassign $instance name clock count insertion spread_rise spread_fall verdict
    set setup {}
    set hold {}
    foreach lane $lanes {
      if { [lindex $lane 0] == $name } {
        lappend setup [lindex $lane 5] [lindex $lane 10]
        lappend hold [lindex $lane 6] [lindex $lane 11]
      }
    }
    if { $verdict == "FAIL" } {
      incr misses
    }
    lappend summary_rows [list $name $corner_name $spread_rise $spread_fall $insertion $count \
      [format %.1f [tcl::mathfunc::min {*}$setup]] [format %.1f [tcl::mathfunc::min {*}$hold]] \
      [expr { $verdict == "PASS" ? "met" : "missed" }]]
    set spread [expr { max($spread_rise, $spread_fall) }]
    if { $worst_spread == "" || $spread > [lindex $worst_spread 0] } {
      set worst_spread [list $spread $name]
    }
    if { $worst_insertion == "" || $insertion > [lindex $worst_insertion 0] } {
      set worst_insertion [list $insertion $name]
    }
  }
  lappend worst_lines [format "At %s the widest spread is %.1f ps (%s) and the latest rx insertion %.1f ps\
    (%s)." $corner_name {*}$worst_spread {*}$worst_insertion]
}

# report
if { $partition_run == $run } {
  set source "the routed top and partition of that run"
} else {
  set source "the routed top of that run on the routed partition of run $partition_run"
}
file mkdir [file dirname $output]
set channel [open $output.tmp w]
heading $channel "Lane skew of the eight partition instances" =
paragraph $channel "This file is generated by ``make lane-skew-report`` from run $run, $source, and is not edited\
  by hand. ``scripts/lane_skew.tcl`` times each corner in a session of its own and\
  ``scripts/lane_skew_report.tcl`` writes the file from their tables. The files below were read from the build\
  folder, with the constraints from the repository."
rst_table $channel {file SHA-1 corners} [lsort -index 0 $file_rows]
puts $channel ""
paragraph $channel "The top ``currant_cmp`` is timed flat, with the eight partitions ``u_chan0`` to ``u_chan7`` as\
  logic, under its ``func`` constraints with every clock propagated. SS and FF are the kit's slow and fast libraries.\
  For each lane and capture edge, data is the latest arrival at the capture flip-flop of data launched on the\
  rising edge, counted from the lane pin, and clock is the latency of the capture edge at that flip-flop from\
  the ``rx_clk`` pin. Both carry the late derate (1.05) on cells and nets, and the offset is data minus clock.\
  Setup and hold are the timer's worst slacks from the lane pin to the flip-flop, with the input delays,\
  derates and uncertainty of the constraints."
paragraph $channel [format "The spread is the largest offset minus the smallest over the 17 lanes of an instance, for\
  each capture edge, and must be at most %s ps. The rx insertion is the latest late-derated clock arrival at any\
  of the instance's rx flip-flops, counted from its ``rx_clk`` pin, and must be at most %s ps. All figures are in\
  ps." $spread_limit $insertion_limit]

heading $channel "Results" -
paragraph $channel [join $worst_lines " "]
rst_table $channel {instance corner {rise spread} {fall spread} {rx insertion} {rx flip-flops} {worst setup}
  {worst hold} result} $summary_rows

dict for { corner result } $results {
  lassign $result lanes
  puts $channel ""
  heading $channel "Lanes at [dict get $corner_names $corner]" -
  rst_table $channel {instance lane {rise data} {rise clock} {rise offset} {rise setup} {rise hold} {fall data}
    {fall clock} {fall offset} {fall setup} {fall hold}} $lanes
}
close $channel
file rename -force $output.tmp $output
puts "report: $output"

if { $misses > 0 } {
  puts "lane_skew_report: limits missed in $misses instance results"
  exit 1
}
puts "lane_skew_report: every limit met"
exit 0
