export DESIGN_NAME = currant_cmp
export DESIGN_NICKNAME = currant_cmp
export PLATFORM = asap7

# partition views
CHANNEL_VIEWS = $(PROJECT_ROOT)/build/cmp_channel/views

# synthesis
# the partition is read from its views alone and stays a black box
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/currant_cmp.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(CHANNEL_VIEWS)/cmp_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(CHANNEL_VIEWS)/cmp_channel_slow.lib

# floorplan
# eight partitions of 70.632 um at a 82.512 um pitch with 10 um margins, their banks above them
# and a 60 um band along the north edge
export DIE_AREA = 0 0 668.25 295.11
export CORE_AREA = 1.08 1.08 667.17 294.03
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/currant_cmp/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lib/scan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_SCRIPTS)/currant_cmp/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/currant_cmp/setup.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/lib/place.tcl
export SKIP_REPORT_METRICS = 1
