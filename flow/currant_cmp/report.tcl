# insertion and spread on the extracted layout
source $::env(FLOW_SCRIPTS)/lib/top_clock.tcl
write_clock_report $::env(REPORTS_DIR)/clock_final.rpt $::env(CHANNEL_LATENCY_PS)
