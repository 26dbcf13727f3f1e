# setup repair
# the stock flow repairs setup only after the tree, too late to judge the placed block
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 1
report_tns -digits 1

# cells inside macros
source $::env(FLOW_SCRIPTS)/lib/evacuate.tcl
evacuate_macros 2.16 cmp_channel
