# Project checks beyond sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_TILE_BUILD ?= $(CHECKS_ROOT)/build/tile
CHECKS_SLICE_BUILD ?= $(CHECKS_ROOT)/build/slice
CHECKS_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff
CHECKS_THREADS ?= 3
# Each flat sta session of the slice with its 16 tiles holds about 5 GB
CHECKS_STA_JOBS ?= 2

# Final netlists and routed databases of both levels
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_BUILD)/views/cdeq_tile.v
CHECKS_SLICE_NETLIST ?= $(CHECKS_SLICE_BUILD)/views/cdeq_slice.v
CHECKS_TILE_DB ?= $(CHECKS_TILE_BUILD)/6_final.odb
CHECKS_SLICE_DB ?= $(CHECKS_SLICE_BUILD)/5_3_final.odb
CHECKS_SLICE_PLACED_DB ?= $(CHECKS_SLICE_BUILD)/3_3_place.odb

# Sign-off runs whose final netlists and parasitics flat timing reads
CHECKS_TILE_SIGNOFF ?= $(CHECKS_SIGNOFF)/tile
CHECKS_SLICE_SIGNOFF ?= $(CHECKS_SIGNOFF)/slice

.PHONY: scan-shift four-state four-state-netlist flat-timing clock-report block-figures checks-test

# Shift a pattern through every chain of both levels' final netlists
scan-shift:
	cd $(CHECKS_ROOT) && python3 scripts/scan_shift.py --level tile --netlist $(CHECKS_TILE_NETLIST) \
		--threads $(CHECKS_THREADS)
	cd $(CHECKS_ROOT) && python3 scripts/scan_shift.py --level slice --netlist $(CHECKS_SLICE_NETLIST) \
		--tile-netlist $(CHECKS_TILE_NETLIST) --threads $(CHECKS_THREADS)

# Start the slice RTL from X and look for X or Z at its outputs after both resets
four-state:
	cd $(CHECKS_ROOT) && python3 scripts/four_state.py

# Run the same four-state bench on both levels' final netlists
four-state-netlist:
	cd $(CHECKS_ROOT) && python3 scripts/four_state.py --netlist $(CHECKS_SLICE_NETLIST) --tile-netlist $(CHECKS_TILE_NETLIST)

# Time the slice flat, with every tile copy's netlist and parasitics, in the func, shift and
# scan_en modes
flat-timing:
	cd $(CHECKS_ROOT) && FLAT_JOBS=$(CHECKS_STA_JOBS) scripts/flat_timing.sh $(CHECKS_TILE_SIGNOFF) $(CHECKS_SLICE_SIGNOFF)

# Clock-pin slew, insertion and skew over every register of the slice and its tiles
clock-report:
	cd $(CHECKS_ROOT) && CLOCK_JOBS=$(CHECKS_STA_JOBS) scripts/clock_report.sh $(CHECKS_TILE_SIGNOFF) $(CHECKS_SLICE_SIGNOFF)

# SLVT share, outline, channels and layers of the routed databases
block-figures:
	cd $(CHECKS_ROOT) && scripts/block_figures.sh $(CHECKS_TILE_DB) $(CHECKS_SLICE_DB)

# Hold both levels' supply sources in signoff/ to the slice's rebuilt grid
power-sources-check:
	cd $(CHECKS_ROOT) && python3 scripts/power_sources.py --db $(CHECKS_SLICE_BUILD)/2_2_pdn.odb --check

# Show that each of these scripts fails on a bad input and passes on a good one
# Every test runs even when an earlier one fails, and the target fails if any did.
checks-test:
	@status=0; cd $(CHECKS_ROOT); \
	bash tests/run_scan_shift_test.sh || status=1; \
	bash tests/run_four_state_test.sh || status=1; \
	bash tests/run_flat_timing_test.sh $(CHECKS_TILE_SIGNOFF) $(CHECKS_SLICE_SIGNOFF) || status=1; \
	bash tests/run_clock_report_test.sh $(CHECKS_TILE_SIGNOFF) $(CHECKS_SLICE_SIGNOFF) || status=1; \
	bash tests/run_block_figures_test.sh $(CHECKS_TILE_DB) $(CHECKS_SLICE_PLACED_DB) || status=1; \
	bash tests/run_doc_tables_test.sh || status=1; \
	bash tests/run_power_sources_test.sh $(CHECKS_SLICE_BUILD)/2_2_pdn.odb $(CHECKS_SLICE_BUILD)/2_1_floorplan.odb || status=1; \
	if [ $$status -ne 0 ]; then echo "make checks-test: some tests failed, see above"; fi; \
	exit $$status
