source [file join [file dirname [info script]] handoff.tcl]

set folder $::env(HANDOFF_DIR)
set build $::env(HANDOFF_BUILD)
set run $::env(HANDOFF_RUN)
set project [file normalize [file join [file dirname [info script]] .. ..]]

if { [catch { exec git -C $project rev-parse HEAD } commit] } {
  fail "no git commit for $project: $commit"
}
if { [catch { exec git -C $project status --porcelain --untracked-files=no } changes] } {
  fail "git status of $project: $changes"
}
set state [expr { $changes == "" ? "" : " with local changes to tracked files" }]

proc sha256 { path } {
  return [lindex [exec sha256sum [require_file $path]] 0]
}

proc rst_row { row widths } {
  return [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
}

proc rst_table { header rows } {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap cell $row width $widths { expr { max($width, [string length $cell]) } }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule [rst_row $header $widths] $rule]
  foreach row $rows {
    lappend lines [rst_row $row $widths]
  }
  lappend lines $rule
  return $lines
}

proc log_lines { path pattern } {
  set channel [open [require_file $path]]
  set found [lsearch -all -inline -regexp [split [read $channel] "\n"] $pattern]
  close $channel
  if { [llength $found] == 0 } {
    fail "$path has no line matching $pattern"
  }
  return $found
}

proc paragraph { text } {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {[^\s`]*``[^`]+``[^\s`]*|\S+} $text] {
    if { $line != "" && [string length "$line $word"] > 110 } {
      lappend lines $line
      set line ""
    }
    set line [string trimleft "$line $word"]
  }
  return [list {*}$lines $line ""]
}

# views
set corners {slow typical fast}
set views {}
foreach level {cmp_channel currant_cmp} {
  lappend views [list $level.gds $level layout]
  lappend views [list $level.lef $level "abstract"]
  foreach corner $corners {
    set note ""
    if { $level == "currant_cmp" && $corner != "typical" } {
      set note ", estimate (typical SRAM views)"
    }
    lappend views [list ${level}_$corner.lib $level "timing model, $corner$note"]
  }
  lappend views [list $level.v $level [expr { $level == "currant_cmp" ? "netlist, partition as a cell" : "netlist" }]]
  lappend views [list $level.spef $level "parasitics, every corner"]
  foreach mode {func shift} {
    foreach corner $corners {
      lappend views [list $level.$mode.$corner.sdc $level "constraints, $mode, $corner"]
    }
  }
}
lappend views [list currant_cmp_flat.v "both" "flat netlist"]

set rows {}
foreach view $views {
  lassign $view name level description
  set path $folder/$name
  lappend rows [list $name $level $description [file size [require_file $path]] [sha256 $path]]
}

# routed databases
set databases {}
foreach level {cmp_channel currant_cmp} {
  set path $build/$level/results/6_final.odb
  lappend databases [list $path [sha256 $path]]
}

# results that the text states
foreach level {cmp_channel currant_cmp} {
  foreach mode {func shift} {
    foreach corner $corners {
      log_lines $folder/logs/check_${level}_${mode}_$corner.log {^handoff: .* reads without messages}
    }
  }
}
set layout [lmap line [log_lines $folder/logs/gds.log {^(cmp_channel|fakeram)}] { string cat "* " $line }]
set flat [regsub {^handoff: } [lindex [log_lines $folder/logs/flat.log {^handoff: currant_cmp_flat\.v holds}] 0] ""]

set text [list "Currant-CMP hand-off views" "==========================" ""]
lappend text {*}[paragraph "These are the views of the top ``currant_cmp`` and of its partition\
  ``cmp_channel``, written by ``make handoff`` at commit ``$commit``$state, from the routed databases of run\
  $run:"]
lappend text {*}[rst_table {database sha256} $databases] ""
lappend text {*}[rst_table {file level view bytes sha256} $rows] ""

lappend text "Corners and parasitics" "----------------------" ""
lappend text {*}[paragraph "Sign-off times the slow (SS), typical (TT) and fast (FF) corners, so the timing models and\
  constraints come once for each corner. The ASAP7 platform has one set of extraction rules, a single corner in\
  ``rcx_patterns.rules``, so each level has one SPEF for every corner and no corner scaling is applied. Each SPEF is\
  extracted from the level's routed database by the flow's extraction script, in an openroad session of its own."]

lappend text "Timing models" "-------------" ""
lappend text {*}[paragraph "Each model is written by ``write_timing_model`` in a session that has one corner loaded,\
  from the functional constraints without the driving cell. The partition's models are those that the flow writes\
  (``make channel-views``), and the top's are written on them. The SRAMs have a typical view only, so the top's slow\
  and fast models are estimates."]

lappend text "Constraints" "-----------" ""
lappend text {*}[paragraph "The committed constraints count port budgets from the mean clock arrival at the registers,\
  which the sign-off install measures when they are read. These copies carry that arrival as figures measured on the\
  routed database at each corner, with a comment at each clock that names the database, so they read without the\
  install. Each copy was read in a plain sta session with its level's netlist, the Liberty of its corner and the\
  SPEF, without a message."]
lappend text {*}[paragraph "The kit's clock gate view passes no rising edge while SE is held at 1, so a shift-mode\
  session in OpenSTA leaves the registers behind clock gates untimed. The shift figures were measured with\
  ``scan_en`` free, so that the mean counts every register, as in sign-off."]
lappend text {*}[paragraph "Where a path to an output is bounded by ``set_max_delay -ignore_clock_latency``, OpenSTA\
  leaves the reference arrival out of the output's budget, while these copies carry it in the figure. Such bounds\
  read looser here by the late arrival given in the comment at the clock. In the present constraints they are the\
  bounds on the scan outputs."]

lappend text "Layout and netlists" "-------------------" ""
lappend text "The top's GDS was checked against the partition's layout and for its SRAM cells:" ""
lappend text {*}$layout ""
if { [lsearch -glob $layout "*empty cell*"] >= 0 } {
  lappend text {*}[paragraph "The ASAP7 platform has LEF abstracts of the two SRAMs and no layout, so their cells\
    stay empty in the top's GDS."]
}
lappend text {*}[paragraph "The flat netlist was written by Yosys from the two netlists, with the partition's\
  instance names joined to its cells by a slash ([string trimright $flat .])."]

set file [open $folder/manifest.rst w]
puts -nonewline $file [join $text "\n"]
close $file
puts "handoff: $folder/manifest.rst lists [llength $rows] views"
