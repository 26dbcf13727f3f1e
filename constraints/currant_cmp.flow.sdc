source $::env(PROJECT_ROOT)/constraints/currant_cmp.func.sdc

# The flow leaves scan_en free, so that the chains' shift paths get hold repair and the enable
# gets a buffer tree. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
