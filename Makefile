# Mafra-CDE equalizer slice

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_OUT := build/signoff
# Flags of make signoff's two sign-off runs: the release run gives SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS :=

include flow/tile/tile.mk
include flow/slice/slice.mk
include flow/common/checks.mk
include flow/common/handoff.mk

# The slice flow reads the routed tile's views, and the early run of the
# synthesized slice the placed tile's, in a build folder of its own
SLICE_EARLY_BUILD := $(ROOT)/build/slice_early
ifeq ($(SLICE_BUILD),$(SLICE_EARLY_BUILD))
slice-synth: tile-views-placed
else
slice-synth: tile-views
endif

.PHONY: slice-views handoff flat-timing-estimated
.PHONY: test test-steps model-check cases cases-check bench mutants tile-function slice-function tile-early slice-early floorplan-check signoff help

help:
	@echo "make test          CI: model, benches and mutants, tile placed, early sign-off, floorplan check"
	@echo "make cases         regenerate tests/cases from the model"
	@echo "make tile-place    tile flow through placement (build/tile)"
	@echo "make slice-place   slice flow through placement (build/slice)"
	@echo "make tile-all      tile to GDS with its hand-off views and stage table (build/tile)"
	@echo "make slice-gds     slice to GDS with the routed tile (build/slice)"
	@echo "make handoff       hand-off views of both levels in build/handoff, their tables and checks"
	@echo "make handoff-test  each hand-off check fed a bad input and seen to fail"
	@echo "make signoff       both levels from the RTL to GDS, full sign-off, and the project's checks"
	@echo "                  (SIGNOFF_FLAGS=--release: the release run, sign-off with the release bars)"

# Model and vectors
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x manifest.txt -x 'floorplan_*' -x 'scan_shift_*' -x 'four_state_*' \
		-x 'block_figures_*' -x 'flat_timing_*' -x 'handoff_*' -x 'pin_map_*' tests/cases build/cases

# Benches and mutants at both levels
bench:
	signoff run signoff/cdeq_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tile_bench
	signoff run signoff/cdeq_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/slice_bench

# Coverage counts from the RTL freeze on
mutants: tile-function slice-function

tile-function:
	signoff run signoff/cdeq_tile.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/tile_function

slice-function:
	signoff run signoff/cdeq_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/slice_function

# Constraints before routing
tile-early: tile-place
	signoff run signoff/cdeq_tile.toml --early $(TILE_BUILD)/3_3_place.odb --out $(SIGNOFF_OUT)/tile_early

slice-early: tile-views-placed
	$(MAKE) --no-print-directory slice-synth SLICE_BUILD=$(SLICE_EARLY_BUILD) SLICE_TILE_VIEWS=$(TILE_BUILD)/views_placed
	signoff run signoff/cdeq_slice.toml --early $(SLICE_EARLY_BUILD)/synth.v -D tile_views=build/tile/views_placed \
		--out $(SIGNOFF_OUT)/slice_early

# Floorplan and scan targets of the placed tile
floorplan-check: tile-place
	CHECK_LEVEL=tile CHECK_CONFIG=flow/tile/config.mk CHECK_DB=$(TILE_BUILD)/3_3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	bash tests/run_floorplan_check_test.sh

# CI runs the steps side by side, and the slice's function checks take longest
test:
	$(MAKE) --no-print-directory -j4 test-steps
	@echo "make test: all steps passed"

test-steps: model-check cases-check tile-function slice-function tile-early slice-early floorplan-check

# The slice streams the routed tile's GDS into its own
slice-gds: tile-gds

# Slice hand-off views, one openroad session for each corner
SLICE_VIEW_DIR = $(SLICE_BUILD)/views
slice-views: slice-final
	@for corner in slow fast; do \
	  echo "slice: views.tcl writes the $$corner view"; \
	  ( . $(SLICE_ENV) && THREADS=$(SLICE_THREADS) INPUT_ODB=$(SLICE_BUILD)/5_3_final.odb VIEW_CORNER=$$corner \
	    VIEW_DIR=$(SLICE_VIEW_DIR) openroad -exit -no_init $(SLICE_FLOW)/views.tcl ) \
	    > $(SLICE_BUILD)/logs/views_$$corner.log 2>&1 || { tail -n 20 $(SLICE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# Hand-off of both levels in build/handoff from their final databases, the tables of the
# integration notes, then its checks (flow/common/handoff.mk)
.PHONY: handoff-built signoff-checks
handoff: handoff-built
	$(MAKE) --no-print-directory handoff-check

handoff-built: tile-all slice-gds slice-views
	$(MAKE) --no-print-directory handoff-views

# Flat timing ahead of the slice's detailed route, with its parasitics estimated
# from the global routes and the tiles from their sign-off run
SLICE_ESTIMATED = $(SLICE_BUILD)/estimated
flat-timing-estimated:
	( . $(SLICE_ENV) && PROJECT_DIR=$(ROOT) THREADS=$(SLICE_THREADS) INPUT_ODB=$(SLICE_BUILD)/5_1_global_route.odb \
	  VIEW_DIR=$(SLICE_ESTIMATED) openroad -exit -no_init scripts/slice_estimated_views.tcl ) > $(SLICE_BUILD)/logs/estimated.log 2>&1
	FLAT_WORK=$(ROOT)/build/checks/flat_timing_estimated FLAT_SLICE_NETLIST=$(SLICE_ESTIMATED)/cdeq_slice_estimated.v \
	  FLAT_SLICE_SPEF_SS=$(SLICE_ESTIMATED)/cdeq_slice_estimated.spef FLAT_SLICE_SPEF_FF=$(SLICE_ESTIMATED)/cdeq_slice_estimated.spef \
	  FLAT_JOBS=$(CHECKS_THREADS) scripts/flat_timing.sh $(CHECKS_TILE_SIGNOFF) $(CHECKS_SLICE_SIGNOFF)

# Full sign-off of both levels, then the project's own checks
# The tile's sign-off runs in the background beside the slice's flow, once the tile is
# built, and the checks that read no sign-off folder run beside the slice's sign-off;
# each background log is printed when it ends. The late checks run alone, four sta sessions
# at a time (about 6 GB each). Every step runs even when an earlier one fails, and the target
# fails if any did.
SIGNOFF_EARLY_CHECKS = power-sources-check handoff-check floorplan-check scan-shift four-state four-state-netlist block-figures handoff-test
SIGNOFF_LATE_CHECKS = handoff-doc flat-timing clock-report checks-test

signoff:
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) --no-print-directory tile-all || status=1; \
	( signoff run signoff/cdeq_tile.toml $(SIGNOFF_FLAGS) -j 4 --out $(SIGNOFF_OUT)/tile > $(SIGNOFF_OUT)/tile.log 2>&1 ) & tile_pid=$$!; \
	$(MAKE) --no-print-directory handoff-built || status=1; \
	wait $$tile_pid || status=1; cat $(SIGNOFF_OUT)/tile.log; \
	( $(MAKE) --no-print-directory signoff-checks CHECK_TARGETS="$(SIGNOFF_EARLY_CHECKS)" > $(SIGNOFF_OUT)/checks_early.log 2>&1 ) & checks_pid=$$!; \
	signoff run signoff/cdeq_slice.toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_OUT)/slice || status=1; \
	wait $$checks_pid || status=1; cat $(SIGNOFF_OUT)/checks_early.log; \
	$(MAKE) --no-print-directory signoff-checks CHECK_TARGETS="$(SIGNOFF_LATE_CHECKS)" CHECKS_STA_JOBS=4 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some steps failed, see above"; fi; \
	exit $$status

# Run each of CHECK_TARGETS, all of them even when one fails; fail if any did
signoff-checks:
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "make signoff-checks: $$target started $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "make signoff-checks: $$target failed"; }; \
	done; \
	exit $$status
