STA ?= sta
OPENROAD ?= openroad
TIMING_THREADS ?= 2
TIMING_REPORTS ?= build/reports
LANE_SKEW_LEVEL ?= flat

sta_session = $(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit
openroad_session = $(OPENROAD) -no_init -no_splash -threads $(TIMING_THREADS) -exit

.PHONY: flat-timing clock-insertion lane-skew floorplan-figures

# Every session runs even after a miss, and the target fails at the end if one of them failed.
flat-timing:
	@mkdir -p $(TIMING_REPORTS); set -o pipefail; status=0; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner $(sta_session) scripts/flat_timing.tcl \
	      | tee $(TIMING_REPORTS)/flat_timing_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

clock-insertion:
	@mkdir -p $(TIMING_REPORTS); set -o pipefail; status=0; \
	TIMING_LEVEL=flat $(sta_session) scripts/clock_insertion.tcl \
	  | tee $(TIMING_REPORTS)/clock_insertion_flat.log || status=1; \
	TIMING_LEVEL=partition $(openroad_session) scripts/clock_insertion.tcl \
	  | tee $(TIMING_REPORTS)/clock_insertion_partition.log || status=1; \
	exit $$status

lane-skew:
	@mkdir -p $(TIMING_REPORTS); set -o pipefail; status=0; \
	session="$(if $(filter partition,$(LANE_SKEW_LEVEL)),$(openroad_session),$(sta_session))"; \
	for corner in slow fast; do \
	  TIMING_LEVEL=$(LANE_SKEW_LEVEL) TIMING_CORNER=$$corner \
	    LANE_SKEW_REPORT=$(TIMING_REPORTS)/lane_skew_$(if $(filter partition,$(LANE_SKEW_LEVEL)),partition_)$$corner.rpt \
	    $$session scripts/lane_skew.tcl | tee $(TIMING_REPORTS)/lane_skew_$(LANE_SKEW_LEVEL)_$$corner.log || status=1; \
	done; \
	exit $$status

floorplan-figures:
	@mkdir -p $(TIMING_REPORTS); set -o pipefail; status=0; \
	for level in cmp_channel currant_cmp; do \
	  FLOORPLAN_LEVEL=$$level $(openroad_session) scripts/floorplan_figures.tcl \
	    | tee $(TIMING_REPORTS)/floorplan_figures_$$level.log || status=1; \
	done; \
	exit $$status
