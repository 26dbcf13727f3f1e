source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures {}

proc captured_warnings { text } {
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp -nocase {warning|error} $line] } {
      lappend found [string trim $line]
    }
  }
  return $found
}

# constraints as committed
# every object that the constraints name must exist, so any warning while they are read fails
utl::teeStringBegin
set read_failed [catch { read_sdc $::env(SDC_FILE) } message]
set warnings [captured_warnings [utl::teeStringEnd]]
if { $read_failed } {
  lappend failures "constraints: $message"
}
foreach warning $warnings {
  lappend failures "constraints: $warning"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
foreach warning [captured_warnings [utl::teeStringEnd]] {
  lappend failures "setup: $warning"
}

# legal placement
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  lappend failures "placement: $violations check_placement violations"
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isFixed] } {
    lappend failures "macro: $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro: $name lies outside the die"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# supplies
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr unconnected
      if { $unconnected <= 10 } {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $unconnected > 10 } {
  lappend failures "supply: [expr { $unconnected - 10 }] more supply pins unconnected"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      lappend failures "supply: [$net getName]: $message"
    }
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 930 "[llength $failures] placed-design checks failed."
}
utl::info FLW 931 "Placed-design checks passed: constraints, endpoints, placement, [llength $macros] macros, supplies."
