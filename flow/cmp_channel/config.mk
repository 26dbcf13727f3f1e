export DESIGN_NAME = cmp_channel
export DESIGN_NICKNAME = cmp_channel
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/channel/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cmp_channel.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FUNC_SDC = $(PROJECT_ROOT)/constraints/cmp_channel.func.sdc
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
# from the routed partition of run sixth_pass: 5,941 um2 of cells and taps at 58% is 10,243 um2
# of core, so the core is the largest 1:2 rectangle on the site and row grid whose die stays
# within 10,800 um2
export DIE_AREA = 0 0 74.034 145.53
export CORE_AREA = 1.08 1.08 72.954 144.45
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/cmp_channel/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lib/scan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/cmp_channel/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/cmp_channel/setup.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/cmp_channel/place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/lib/place.tcl
# routed slews read up to 5% over the placed estimate (337 ps against 320 in run first_pass)
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# clock tree
# core_clk gets the tree of cmp_channel/tree.tcl, which gives the builder the rx and ring nets to
# build; small leaf clusters keep their last stage light
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L" -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cmp_channel/tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cmp_channel/clock.tcl
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone, and the
# routed partition lost 9 ps against the tree stage (run first_pass).
export HOLD_SLACK_MARGIN = 10
export SHIFT_HOLD_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# routing
export MIN_CLK_ROUTING_LAYER = M4
# Hold at FF read 2.7 ps short in sign-off where the finish stage's Vt swaps saw 0.5 ps to spare
# (run tenth_pass, first route), on a scan input and a short path between two gates' registers,
# so the routed database is repaired for hold with room, in the router's session.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/lib/eco.tcl
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 8

# finish
# slew and setup misses left after routing take SLVT twins, near hold misses slower twins, and
# the lanes are centred again on their pads' twins, none of which need new wires
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/cmp_channel/final.tcl
export VT_ECO_SETUP_MARGIN = 5
export VT_ECO_HOLD_MARGIN = 3
