export DESIGN_NAME = currant_cmp
export DESIGN_NICKNAME = currant_cmp
export PLATFORM = asap7

# partition views
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/cmp_channel/views
CHANNEL_GDS ?= $(PROJECT_ROOT)/build/cmp_channel/results/6_final.gds
export CHANNEL_LATENCY_PS
BANK_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
BANK_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis
# the partition is read from its views alone and stays a black box
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/currant_cmp.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FUNC_SDC = $(PROJECT_ROOT)/constraints/currant_cmp.func.sdc
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIBS) $(CHANNEL_VIEWS)/cmp_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIBS) $(CHANNEL_VIEWS)/cmp_channel_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDITIONAL_LEFS = $(BANK_LEFS) $(CHANNEL_VIEWS)/cmp_channel.lef
export ADDITIONAL_LIBS = $(BANK_LIBS) $(CHANNEL_VIEWS)/cmp_channel_slow.lib

# floorplan
# From the 74.034 x 145.53 um partition (flow/currant_cmp/outline.tcl): a 85.968 um pitch with
# 11.934 um channels, a 675.81 um row 10.368 um from each side and 4.32 um over the south edge
# (a row of lane buffers), banks 12.15 um over the row and a 40 um band over the 84 um local
# banks, for a die of 696.546 x 287.28 um.
TOP_OUTLINE = $(shell tclsh $(FLOW_SCRIPTS)/currant_cmp/outline.tcl $(CHANNEL_VIEWS)/cmp_channel.lef $(BANK_LEFS))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/currant_cmp/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lib/scan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_SCRIPTS)/currant_cmp/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/currant_cmp/bumps.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/currant_cmp/setup.tcl

# placement
export PLACE_DENSITY = 0.50

# Timing-driven global placement stops in its rebuffering (RSZ-2008, wire step options empty),
# so the placement is driven by wire length and timing is repaired after it. The routability
# mode is off too, because its estimate counts the partitions, where the top has only M7, as
# a quarter of the tiles overflowed whatever it inflates; global routing judges congestion.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/currant_cmp/place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/lib/place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# clock.tcl takes the partitions and SRAMs off core_clk and builds the register tree before the
# tree builder, which makes only the ring tree, and the trunk after it. The builder's tree gets
# no wider spacing, because with it the incremental global route after repair stopped on a heap
# underflow (GRT-0183).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets ring_clock_tree \
  -buf_list "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L" -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/currant_cmp/clock.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/currant_cmp/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# Shift-mode hold is padded at the tree stage alone. Routed, a ring register into a core_clk
# register read 58 ps worse than there (run seventh_pass), so the padding keeps 90 ps.
export SHIFT_HOLD_MARGIN = 90
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# routing
# M8 and M9 carry the supply mesh alone. The trunks read 2 to 5 times their placed delay on the
# lower layers at global route, so clock nets keep to M5 to M7, where the tree was estimated.
export MIN_CLK_ROUTING_LAYER = M5

# The repair after global routing reroutes each net that it buffers: the stock one took 31
# minutes and stopped in the maze router (GRT-0183) on resistance-aware routes, and an
# incremental route of 5,000 buffered nets ran past 15 minutes. The tree stage repairs slew
# with a margin instead (clock.tcl), and the routed top is judged as it stands.
export ENABLE_RESISTANCE_AWARE = 0
export SKIP_INCREMENTAL_REPAIR = 1


# finish
# Sign-off reads the top's port paths some ps off the finish stage's figures, since the port
# budgets count from the register nearest the mean arrival, which the flow picks at the tree
# stage and sign-off on the routed top: hold at FF 4.9 ps under it (run seventh_pass), and setup
# from axi_awready at -0.1 ps, where sign-off's reference register came 9.3 ps after the flow's
# (run ninth_pass). The Vt swaps take hold paths within 10 ps and setup paths within 20.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/currant_cmp/final.tcl
# The routed slew repair (flow/lib/slew_eco.tcl) aims 20 ps under the library's 320 ps, since
# the Vt swaps after it slow some hold paths.
export SLEW_ECO_AIM = 300
export SLEW_ECO_BUFFER = BUFx6f_ASAP7_75t_L
# Clock pins are judged at TT in the same repair (flow/lib/clock_slew.tcl), 5 ps under the 60 ps
# limit, and a leaf over it gets a buffer of the ring tree's kind.
export CLOCK_SLEW_AIM = 55
export CLOCK_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
export VT_ECO_SETUP_MARGIN = 20
export VT_ECO_HOLD_MARGIN = 10
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/currant_cmp/report.tcl
ifeq ($(CHANNEL_GDS),)
export GDS_ALLOW_EMPTY = fakeram.*|cmp_channel
else
export ADDITIONAL_GDS = $(CHANNEL_GDS)
endif

# routed repair, in the router's session (the clock trim on the global routes ahead of it is a
# step of flow/top.mk)
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/lib/eco.tcl
export CLOCK_TRIM = 1
export ECO_SLEW_MARGIN = 10
# One round: the second round's incremental global route stopped on signal 11 after its
# placement (run seventeenth_pass). The finish stage's routed session repairs what the round
# leaves, on extracted wire, and routes the top again whole.
export ECO_ROUNDS = 1
# Sign-off read the local span inputs' hold at FF 8.7 ps below the flow's routed figure (run
# tenth_pass's top), for the reason given under finish, and their paths hold only RVT buffers,
# which the Vt swaps cannot slow. The routed repair keeps 12 ps.
export ECO_HOLD_MARGIN = 12
