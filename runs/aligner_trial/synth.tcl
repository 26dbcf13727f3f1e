yosys -import

set top $::env(TOP)
set lib_dir $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)
set rtl [file normalize [file join [file dirname [info script]] ../../rtl]]
set libs [lsort [glob $lib_dir/*_SS_*.lib]]
set seq_libs [lsearch -all -inline $libs *SEQ*]

foreach lib $libs {
  read_liberty -lib $lib
}

set sources [list $rtl/common/cmp_pkg.sv $rtl/common/cmp_icg.sv $rtl/channel/$top.sv]
if {$top eq "merge_array"} {
  lappend sources $rtl/channel/merge_lane.sv
}
read_slang --top $top {*}$sources
chformal -remove
synth -top $top -flatten -run begin:fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -flatten -run fine:
opt_clean -purge

set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set seq_args {}
foreach lib $seq_libs {
  lappend seq_args -liberty $lib
}

dfflibmap {*}$seq_args {*}$dont_use
opt
abc {*}$lib_args {*}$dont_use -D 1000 -script [file join [file dirname [info script]] abc_speed.script] -constr [file join [file dirname [info script]] abc.constr]
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets -ports
opt_clean -purge

tee -o $build_dir/$top.stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr $build_dir/$top.v
