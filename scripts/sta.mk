STA ?= sta
OPENROAD ?= openroad
TIMING_THREADS ?= 2
TIMING_REPORTS ?= build/reports
LANE_SKEW_LEVEL ?= flat
LANE_SKEW_RST ?= runs/lane_skew.rst
LANE_SKEW_PARTITION_RUN ?= $(LANE_SKEW_RUN)
TCLSH ?= tclsh

sta_session = $(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit
openroad_session = $(OPENROAD) -no_init -no_splash -threads $(TIMING_THREADS) -exit

.PHONY: flat-timing clock-insertion lane-skew lane-skew-report floorplan-figures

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
	TIMING_LEVEL=flat TIMING_CORNER=fast $(sta_session) scripts/clock_insertion.tcl \
	  | tee $(TIMING_REPORTS)/clock_insertion_flat_fast.log || status=1; \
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

# The generated report is written even when a limit is missed, and the target then fails. A session that cannot
# run stops the target before the report, and its table is removed first so that no older one is read.
lane-skew-report:
	@test -n "$(LANE_SKEW_RUN)" || { echo "FAIL cannot run: LANE_SKEW_RUN names no run"; exit 2; }
	@mkdir -p $(TIMING_REPORTS); set -o pipefail; \
	for corner in slow fast; do \
	  rm -f $(TIMING_REPORTS)/lane_skew_$$corner.tsv; \
	  TIMING_LEVEL=flat TIMING_CORNER=$$corner LANE_SKEW_REPORT=$(TIMING_REPORTS)/lane_skew_$$corner.rpt \
	    LANE_SKEW_TABLE=$(TIMING_REPORTS)/lane_skew_$$corner.tsv \
	    $(sta_session) scripts/lane_skew.tcl | tee $(TIMING_REPORTS)/lane_skew_flat_$$corner.log; \
	  status=$$?; \
	  if [ $$status -gt 1 ]; then exit $$status; fi; \
	done; \
	LANE_SKEW_TABLES="$(TIMING_REPORTS)/lane_skew_slow.tsv $(TIMING_REPORTS)/lane_skew_fast.tsv" \
	  LANE_SKEW_RUN="$(LANE_SKEW_RUN)" LANE_SKEW_PARTITION_RUN="$(LANE_SKEW_PARTITION_RUN)" \
	  LANE_SKEW_RST=$(LANE_SKEW_RST) $(TCLSH) scripts/lane_skew_report.tcl

floorplan-figures:
	@mkdir -p $(TIMING_REPORTS); set -o pipefail; status=0; \
	for level in cmp_channel currant_cmp; do \
	  FLOORPLAN_LEVEL=$$level $(openroad_session) scripts/floorplan_figures.tcl \
	    | tee $(TIMING_REPORTS)/floorplan_figures_$$level.log || status=1; \
	done; \
	exit $$status
