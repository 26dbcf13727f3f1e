FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
# threads of each level's flow: results repeat exactly at a fixed count, and these are the counts
# of the recorded runs; NUM_CORES=N on the command line sets both
NUM_CORES_cmp_channel ?= $(or $(NUM_CORES),10)
NUM_CORES_currant_cmp ?= $(or $(NUM_CORES),12)

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own list is replaced on the
# command line only
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The platform's make runs one job at a time: under make -j it misses the SDC that a floorplan
# step writes beside its database ("No rule to make target 2_1_floorplan.sdc").
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_SCRIPTS)/$(1)/config.mk \
  WORK_HOME=$(abspath build/$(1)) \
  LOG_DIR=$(abspath build/$(1))/logs \
  OBJECTS_DIR=$(abspath build/$(1))/objects \
  REPORTS_DIR=$(abspath build/$(1))/reports \
  RESULTS_DIR=$(abspath build/$(1))/results \
  FLOW_SCRIPTS=$(FLOW_SCRIPTS) PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(NUM_CORES_$(1)) DONT_USE_CELLS='$(FLOW_DONT_USE)'

openroad_run = $(call orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

# shift-mode hold on the tree database, in a session a mode, once for each new tree
# (an HB2xp67 gives about 45 ps at SS)
shift_hold_run = $(call openroad_run,$(1),$(FLOW_SCRIPTS)/lib/shift_hold.tcl,shift_hold_$(2)) \
  SHIFT_HOLD_STEP=$(2) SHIFT_HOLD_SDC=$(PROJECT_ROOT)/constraints/$(1).$(3).sdc \
  SHIFT_HOLD_CELL=HB2xp67_ASAP7_75t_R SHIFT_HOLD_CELL_PS=50 $(4)
shift_hold = results=build/$(1)/results; \
  if [ ! $$results/4_cts.shift_hold -nt $$results/4_cts.odb ]; then \
    $(call shift_hold_run,$(1),func,flow,$(2)) && $(call shift_hold_run,$(1),shift,shift,$(2)) && \
    touch $$results/4_cts.shift_hold; \
  fi

.PHONY: channel-synth channel-floorplan channel-place channel-cts channel-route channel-final
.PHONY: channel-views channel-views-placed channel-check
.PHONY: channel-floorplan-check channel-image ci-flow

# partition
channel-synth:
	$(call orfs,cmp_channel) synth

channel-floorplan: channel-synth
	$(call orfs,cmp_channel) floorplan

channel-place: channel-floorplan
	$(call orfs,cmp_channel) place

channel-cts: channel-place
	$(call orfs,cmp_channel) cts
	$(call shift_hold,cmp_channel)

# A later stage builds the tree again when a source has changed since, so each one takes the tree
# and its shift-hold step first: an RTL edit during a run once rebuilt the partition without it.
channel-route: channel-cts
	$(call orfs,cmp_channel) cts
	$(call shift_hold,cmp_channel)
	$(call orfs,cmp_channel) route

channel-final: channel-route
	$(call orfs,cmp_channel) cts
	$(call shift_hold,cmp_channel)
	$(call orfs,cmp_channel) finish

# views, one corner a session: with several corners loaded the fast model gets the slow
# clock-to-output
channel_views = \
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/views.tcl,views_slow) CORNER=WC VIEW_CORNER=slow VIEW_STAGE=$(1) VIEW_DIR=$(2) && \
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/views.tcl,views_typical) CORNER=TC VIEW_CORNER=typical VIEW_STAGE=$(1) VIEW_DIR=$(2) && \
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/views.tcl,views_fast) CORNER=BC VIEW_CORNER=fast VIEW_STAGE=$(1) VIEW_DIR=$(2)

channel-views: channel-final
	$(call channel_views,final,$(abspath build/cmp_channel/views))

channel-views-placed: channel-place
	$(call channel_views,place,$(abspath build/cmp_channel/views_placed))

channel-check: channel-place
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/checks.tcl,check_placed)

channel-floorplan-check:
	$(call openroad_run,cmp_channel,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_floorplan)

channel-image:
	IMAGE_DATABASE=build/cmp_channel/results/3_place.odb IMAGE_FILE=runs/cmp_channel_place.png \
	  IMAGE_SUPPLY=false IMAGE_PIXELS=700 xvfb-run -a openroad -no_splash $(FLOW_SCRIPTS)/lib/image.tcl

# continuous integration: the partition through placement, with its checks
ci-flow: channel-check
