# Mafra-CDE equalizer slice

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_OUT := build/signoff

include flow/tile/tile.mk
include flow/slice/slice.mk
include flow/common/checks.mk

# The slice flow reads the routed tile's views, and the early run of the
# synthesized slice the placed tile's, in a build folder of its own
SLICE_EARLY_BUILD := $(ROOT)/build/slice_early
ifeq ($(SLICE_BUILD),$(SLICE_EARLY_BUILD))
slice-synth: tile-views-placed
else
slice-synth: tile-views
endif

.PHONY: test model-check cases cases-check bench mutants tile-function slice-function tile-early slice-early floorplan-check signoff help

help:
	@echo "make test          CI: model, benches and mutants, tile placed, early sign-off, floorplan check"
	@echo "make cases         regenerate tests/cases from the model"
	@echo "make tile-place    tile flow through placement (build/tile)"
	@echo "make slice-place   slice flow through placement (build/slice)"
	@echo "make signoff       full sign-off of both levels"

# Model and vectors
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x manifest.txt -x 'floorplan_*' -x 'scan_shift_*' -x 'four_state_*' \
		-x 'block_figures_*' tests/cases build/cases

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

slice-early:
	$(MAKE) --no-print-directory slice-synth SLICE_BUILD=$(SLICE_EARLY_BUILD) SLICE_TILE_VIEWS=$(TILE_BUILD)/views_placed
	signoff run signoff/cdeq_slice.toml --early $(SLICE_EARLY_BUILD)/synth.v -D tile_views=build/tile/views_placed \
		--out $(SIGNOFF_OUT)/slice_early

# Floorplan and scan targets of the placed tile
floorplan-check: tile-place
	CHECK_LEVEL=tile CHECK_CONFIG=flow/tile/config.mk CHECK_DB=$(TILE_BUILD)/3_3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	bash tests/run_floorplan_check_test.sh

test: model-check cases-check mutants tile-early slice-early floorplan-check
	@echo "make test: all steps passed"
