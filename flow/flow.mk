FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
NUM_CORES ?= 4

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own list is replaced on the
# command line only
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_SCRIPTS)/$(1)/config.mk \
  WORK_HOME=$(abspath build/$(1)) \
  LOG_DIR=$(abspath build/$(1))/logs \
  OBJECTS_DIR=$(abspath build/$(1))/objects \
  REPORTS_DIR=$(abspath build/$(1))/reports \
  RESULTS_DIR=$(abspath build/$(1))/results \
  FLOW_SCRIPTS=$(FLOW_SCRIPTS) PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

openroad_run = $(call orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

.PHONY: channel-synth channel-floorplan channel-place channel-views channel-check
.PHONY: channel-floorplan-check channel-image top-synth top-floorplan top-place top-check
.PHONY: top-floorplan-check top-image ci-flow

# partition
channel-synth:
	$(call orfs,cmp_channel) synth

channel-floorplan: channel-synth
	$(call orfs,cmp_channel) floorplan

channel-place: channel-floorplan
	$(call orfs,cmp_channel) place

channel-views: channel-place
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/views.tcl,views_slow) CORNER=WC VIEW_CORNER=slow
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/views.tcl,views_typical) CORNER=TC VIEW_CORNER=typical
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/views.tcl,views_fast) CORNER=BC VIEW_CORNER=fast

channel-check: channel-place
	$(call openroad_run,cmp_channel,$(FLOW_SCRIPTS)/lib/checks.tcl,check_placed)

channel-floorplan-check:
	$(call openroad_run,cmp_channel,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_floorplan)

channel-image:
	IMAGE_DATABASE=build/cmp_channel/results/3_place.odb IMAGE_FILE=runs/cmp_channel_place.png \
	  IMAGE_SUPPLY=false IMAGE_PIXELS=700 xvfb-run -a openroad -no_splash $(FLOW_SCRIPTS)/lib/image.tcl

# top
top-synth: channel-views
	$(call orfs,currant_cmp) synth
	cp build/currant_cmp/results/1_2_yosys.v build/currant_cmp/results/1_synth.v

top-floorplan: top-synth
	$(call orfs,currant_cmp) floorplan

top-place: top-floorplan
	$(call orfs,currant_cmp) place

top-check: top-place
	$(call openroad_run,currant_cmp,$(FLOW_SCRIPTS)/lib/checks.tcl,check_placed)

top-floorplan-check:
	$(call openroad_run,currant_cmp,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_floorplan)

top-image:
	IMAGE_DATABASE=build/currant_cmp/results/3_place.odb IMAGE_FILE=runs/currant_cmp_place.png \
	  IMAGE_SUPPLY=false IMAGE_PIXELS=1200 xvfb-run -a openroad -no_splash $(FLOW_SCRIPTS)/lib/image.tcl

# continuous integration: the partition through placement, with its checks
ci-flow: channel-check
