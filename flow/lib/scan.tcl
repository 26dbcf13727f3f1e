set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set without_twin {}

# scan replacement
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name and
# keeps its nets. SI loops back to the flop's own QN until the chains are stitched.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL)} $name] } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt] } {
    lappend without_twin "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename ${inst_name}.replaced

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  incr replaced
}

utl::info FLW 901 "Scan replacement: $replaced flops."
if { [llength $without_twin] > 0 } {
  foreach flop $without_twin {
    puts "  no scan twin: $flop"
  }
  utl::error FLW 902 "[llength $without_twin] flops have no scan twin."
}
