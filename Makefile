SHELL := /bin/bash
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci test model-test cases bench early check-floorplan signoff-channel signoff-top own-checks signoff

include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include scripts/sta.mk
include flow/handoff.mk

test: ci

# make -j runs the two bench runs beside the partition's flow, whose steps still run one at a time
ci: model-test bench ci-flow early check-floorplan

model-test:
	$(PYTHON) -m unittest discover model

cases:
	$(PYTHON) model/gen_cases.py

.PHONY: bench-channel bench-top early-channel early-top

# Sign-off books 4 cores for each of the three simulator builds of a bench run, so below 9 cores
# the third build waits for the first one (about 6 minutes).
BENCH_CORES ?= 10
EARLY_CORES ?= 4

bench: bench-channel bench-top

bench-channel:
	$(SIGNOFF) run -j $(BENCH_CORES) signoff/cmp_channel.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cmp_channel

bench-top:
	$(SIGNOFF) run -j $(BENCH_CORES) signoff/currant_cmp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_currant_cmp

# the top is synthesized on the placed partition's views, since CI does not route
early: early-channel early-top

early-channel: channel-place
	$(SIGNOFF) run -j $(EARLY_CORES) signoff/cmp_channel.toml --early build/cmp_channel/results/3_3_place_gp.odb

early-top: channel-place
	[ build/cmp_channel/views_placed/cmp_channel_fast.lib -nt build/cmp_channel/results/3_place.odb ] || \
	  $(MAKE) -j1 channel-views-placed
	$(MAKE) -j1 top-synth CHANNEL_VIEWS=build/cmp_channel/views_placed
	$(SIGNOFF) run -j $(EARLY_CORES) signoff/currant_cmp.toml --early build/currant_cmp/results/1_synth.v

check-floorplan: channel-place
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py cmp_channel

# SIGNOFF_FLAGS passes options to both whole runs, such as -j CORES or --record
signoff-channel: channel-final
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/cmp_channel.toml

signoff-top: top-final
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/currant_cmp.toml

# the project's own checks, on both routed levels
own-checks: channel-final top-final
	$(MAKE) -j1 -k latency-check xprop-check scan-check reset-check flat-timing clock-insertion lane-skew floorplan-figures

signoff: signoff-channel signoff-top own-checks
