export DESIGN_NAME = cmp_channel
export DESIGN_NICKNAME = cmp_channel
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/channel/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cmp_channel.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
# sized from synthesis at MERGE_WIDTH 2: 4,179 um2 of cells and 7,467 flops, plus 0.0729 um2 a
# flop for scan and 15% growth, at 58% of the core, 1:2
export DIE_AREA = 0 0 70.632 139.05
export CORE_AREA = 1.08 1.08 69.552 137.97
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
export SKIP_REPORT_METRICS = 1
