HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_BUILD ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys

handoff_levels := cmp_channel currant_cmp
handoff_modes := func shift
handoff_corners := slow typical fast
handoff_rules = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
handoff_views = $(HANDOFF_BUILD)/cmp_channel/views/cmp_channel.lef \
  $(foreach corner,$(handoff_corners),$(HANDOFF_BUILD)/cmp_channel/views/cmp_channel_$(corner).lib)
handoff_inputs = $(foreach level,$(handoff_levels),$(addprefix $(HANDOFF_BUILD)/$(level)/results/6_final.,odb gds v)) \
  $(handoff_views) $(handoff_rules)

handoff_logs = $(HANDOFF_DIR)/logs
handoff_env = HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN)
handoff_openroad = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_sta = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_scripts = $(HANDOFF_ROOT)/flow/lib

# one session into its own log, whose end is shown when it fails
handoff_session = echo "handoff: $(2)"; \
  $(handoff_env) $(1) > $(handoff_logs)/$(2).log 2>&1 || { tail -n 20 $(handoff_logs)/$(2).log; exit 1; }

.PHONY: handoff

# Hand-off views of both levels from the routed databases. Nothing here builds the flow: a missing
# database or view stops the target, and make signoff builds them.
handoff:
	@if [ -z "$(HANDOFF_RUN)" ]; then \
	  echo "handoff: name the run that built $(HANDOFF_BUILD), as in make handoff HANDOFF_RUN=ninth_pass"; exit 1; \
	fi
	@missing=0; \
	for file in $(handoff_inputs); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: make signoff builds the routed levels and the partition's views"; fi; \
	exit $$missing
	@for view in $(handoff_views); do \
	  if [ $$view -ot $(HANDOFF_BUILD)/cmp_channel/results/6_final.odb ]; then \
	    echo "handoff: $$view is older than the routed partition; make channel-views writes it again"; exit 1; \
	  fi; \
	  if [ $(HANDOFF_BUILD)/currant_cmp/results/6_final.odb -ot $$view ]; then \
	    echo "handoff: the routed top is older than $$view; make top-final builds it on the partition's views"; exit 1; \
	  fi; \
	done
	@if [ -d $(HANDOFF_DIR) ] && [ -n "$$(ls -A $(HANDOFF_DIR))" ] && [ ! -d $(handoff_logs) ]; then \
	  echo "handoff: $(HANDOFF_DIR) holds files of its own and is left as it is"; exit 1; \
	fi
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(handoff_logs)

	@for level in $(handoff_levels); do \
	  cp $(HANDOFF_BUILD)/$$level/results/6_final.gds $(HANDOFF_DIR)/$$level.gds && \
	  cp $(HANDOFF_BUILD)/$$level/results/6_final.v $(HANDOFF_DIR)/$$level.v || exit 1; \
	done
	@cp $(handoff_views) $(HANDOFF_DIR)/

# extraction rewrites its session's wires, so each level is extracted in a session of its own
	@for level in $(handoff_levels); do \
	  export EXTRACT_DATABASE=$(HANDOFF_BUILD)/$$level/results/6_final.odb EXTRACT_SPEF=$(HANDOFF_DIR)/$$level.spef \
	    RCX_RULES=$(handoff_rules); \
	  $(call handoff_session,$(handoff_openroad) $(handoff_scripts)/extract.tcl,extract_$$level); \
	done

	@for level in $(handoff_levels); do \
	  for mode in $(handoff_modes); do \
	    for corner in $(handoff_corners); do \
	      export HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner; \
	      log=constraints_$${level}_$${mode}_$$corner; \
	      $(call handoff_session,$(handoff_openroad) $(handoff_scripts)/handoff_constraints.tcl,$$log); \
	    done; \
	  done; \
	done

# one corner a session: with several loaded, the fast model gets the slow clock-to-output
	@for corner in $(handoff_corners); do \
	  export HANDOFF_CORNER=$$corner; \
	  $(call handoff_session,$(handoff_openroad) $(handoff_scripts)/handoff_views.tcl,views_$$corner); \
	done

	@$(call handoff_session,$(YOSYS) -c $(handoff_scripts)/handoff_flat.tcl,flat)
	@$(call handoff_session,$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_gds.py \
	  --top $(HANDOFF_DIR)/currant_cmp.gds --channel $(HANDOFF_DIR)/cmp_channel.gds,gds)

	@for level in $(handoff_levels); do \
	  for mode in $(handoff_modes); do \
	    for corner in $(handoff_corners); do \
	      export HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner; \
	      log=check_$${level}_$${mode}_$$corner; \
	      $(call handoff_session,$(handoff_sta) $(handoff_scripts)/handoff_check.tcl,$$log); \
	    done; \
	  done; \
	done

	@$(call handoff_session,tclsh $(handoff_scripts)/handoff_manifest.tcl,manifest)
	@cat $(HANDOFF_DIR)/manifest.rst
