.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
.PHONY: top-check top-floorplan-check top-image

# partition views
# A full build reads the partition's own views and GDS and refreshes them first. Views taken
# from elsewhere (CHANNEL_VIEWS=DIR) run the top stages alone, and an empty CHANNEL_GDS streams
# the partition as an empty cell. The partition's core_clk latency comes with its views and is
# read when a stage starts, since the views may be written in the same make run.
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/cmp_channel/views
CHANNEL_GDS ?= $(PROJECT_ROOT)/build/cmp_channel/results/6_final.gds

top_views = CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) \
  CHANNEL_GDS=$(if $(CHANNEL_GDS),$(abspath $(CHANNEL_GDS))) \
  CHANNEL_LATENCY_PS=$$(cat $(abspath $(CHANNEL_VIEWS))/cmp_channel.latency)
top_orfs = $(call orfs,currant_cmp) $(top_views)

ifeq ($(abspath $(CHANNEL_VIEWS)),$(PROJECT_ROOT)/build/cmp_channel/views)
top-synth: channel-views
endif

# top
top-synth:
	$(top_orfs) synth
	cp build/currant_cmp/results/1_2_yosys.v build/currant_cmp/results/1_synth.v

top-floorplan: top-synth
	$(top_orfs) floorplan

top-place: top-floorplan
	$(top_orfs) place

top-cts: top-place
	$(top_orfs) cts
	$(call shift_hold,currant_cmp,$(top_views))

# clock trim on the global routes, once for each new global route, in a session of its own
# (flow/lib/route_trim.tcl)
top_route_trim = results=build/currant_cmp/results; \
  if [ ! $$results/5_1_grt.trim -nt $$results/5_1_grt.odb ]; then \
    $(call openroad_run,currant_cmp,$(FLOW_SCRIPTS)/lib/route_trim.tcl,5_1_grt_trim) $(top_views) && \
    touch $$results/5_1_grt.trim; \
  fi

top-route: top-cts
	$(top_orfs) cts
	$(call shift_hold,currant_cmp,$(top_views))
	$(top_orfs) grt
	$(top_route_trim)
	$(top_orfs) route

top-final: top-route
	$(top_orfs) cts
	$(call shift_hold,currant_cmp,$(top_views))
	$(top_orfs) grt
	$(top_route_trim)
	$(top_orfs) finish

top-check: top-place
	$(top_orfs) run RUN_SCRIPT=$(FLOW_SCRIPTS)/lib/checks.tcl RUN_LOG_NAME_STEM=check_placed

top-floorplan-check:
	$(top_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

TOP_IMAGE_DATABASE ?= build/currant_cmp/results/3_place.odb
TOP_IMAGE_FILE ?= runs/currant_cmp_place.png

top-image:
	IMAGE_DATABASE=$(TOP_IMAGE_DATABASE) IMAGE_FILE=$(TOP_IMAGE_FILE) \
	  IMAGE_SUPPLY=false IMAGE_PIXELS=1200 QT_QPA_PLATFORM=offscreen openroad -no_splash $(FLOW_SCRIPTS)/lib/image.tcl
