# Lane tile build targets

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(TILE_ROOT)/build/tile
TILE_THREADS ?= 6
TILE_CONFIG := $(TILE_ROOT)/flow/tile/config.mk
TILE_FLOW := $(TILE_ROOT)/flow/tile

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 has no scan twin and would otherwise take every flop.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's Makefile builds 1_2_yosys.v and 1_2_yosys.sdc by one rule with two targets, which
# a parallel make runs twice at once in the same folder, so it runs serially, outside the jobserver
TILE_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_BUILD)/orfs NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS_OBJECTS = $(TILE_BUILD)/orfs/objects/asap7/cdeq_tile/base
TILE_ORFS_RESULTS = $(TILE_BUILD)/orfs/results/asap7/cdeq_tile/base
TILE_OPENROAD = cd $(TILE_ROOT) && TILE_BUILD=$(TILE_BUILD) NUM_CORES=$(TILE_THREADS) \
	openroad -no_init -no_splash -exit -threads $(TILE_THREADS)

TILE_RTL = $(sort $(wildcard $(TILE_ROOT)/rtl/cdeq_tile*.v)) $(TILE_ROOT)/rtl/cdeq_clock_gate.v \
	$(TILE_ROOT)/rtl/cdeq_defines.vh
TILE_COMMON = $(TILE_FLOW)/setup.tcl $(TILE_ROOT)/flow/common/scan.tcl $(TILE_ROOT)/flow/common/checks.tcl $(TILE_ROOT)/flow/common/fanout.tcl \
	$(TILE_BUILD)/vars.tcl
TILE_SDC = $(TILE_ROOT)/constraints/cdeq_tile_flow.sdc

# Write the content hash of a stage's inputs, and of any settings given as the argument, beside
# its database, touching it only when the hash changes, so that a stage reruns on new content
# and never on a new date alone
define tile_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out tile-force,$^) > $@.new
	@echo '$(1)' | sha256sum >> $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# Run one openroad stage with its own log
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/$(basename $(@F)).log $(1)
endef

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-views-placed tile-force
tile-force:

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/2_4_power.odb
tile-place: $(TILE_BUILD)/3_3_place.odb
tile-views-placed: $(TILE_BUILD)/views_placed/cdeq_tile.lef $(TILE_BUILD)/views_placed/cdeq_tile_ss.lib \
	$(TILE_BUILD)/views_placed/cdeq_tile_tt.lib $(TILE_BUILD)/views_placed/cdeq_tile_ff.lib

# Synthesis
$(TILE_BUILD)/synth.inputs: $(TILE_RTL) $(TILE_CONFIG) $(TILE_SDC) tile-force
	$(call tile_hash,$(TILE_DONT_USE))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	rm -f $(TILE_ORFS_OBJECTS)/vars.*
	$(TILE_ORFS) vars
	cp $(TILE_ORFS_OBJECTS)/vars.tcl $(TILE_BUILD)/vars.tcl
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@

$(TILE_BUILD)/vars.tcl: $(TILE_BUILD)/synth.v

# Scan swap, floorplan, pins and power grid
$(TILE_BUILD)/2_1_scan.inputs: $(TILE_BUILD)/synth.v $(TILE_FLOW)/scan_swap.tcl $(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_BUILD)/2_1_scan.odb: $(TILE_BUILD)/2_1_scan.inputs
	$(call tile_stage,$(TILE_FLOW)/scan_swap.tcl)

$(TILE_BUILD)/2_2_floorplan.inputs: $(TILE_BUILD)/2_1_scan.odb $(TILE_FLOW)/floorplan.tcl $(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_BUILD)/2_2_floorplan.odb: $(TILE_BUILD)/2_2_floorplan.inputs
	$(call tile_stage,$(TILE_FLOW)/floorplan.tcl)

# TILE_CONFIG_PINS = south packs the configuration pins at the south end of the west edge
# (a trial, runs/tile_config_pins.rst); unset, they spread over the whole edge
$(TILE_BUILD)/2_3_pins.inputs: $(TILE_BUILD)/2_2_floorplan.odb $(TILE_FLOW)/pins.tcl $(TILE_COMMON) tile-force
	$(call tile_hash,$(TILE_CONFIG_PINS))

$(TILE_BUILD)/2_3_pins.odb: $(TILE_BUILD)/2_3_pins.inputs
	$(call tile_stage,$(TILE_FLOW)/pins.tcl)

$(TILE_BUILD)/2_4_power.inputs: $(TILE_BUILD)/2_3_pins.odb $(TILE_FLOW)/power.tcl $(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_BUILD)/2_4_power.odb: $(TILE_BUILD)/2_4_power.inputs
	$(call tile_stage,$(TILE_FLOW)/power.tcl)

# Global placement, scan stitch, repair and detailed placement
$(TILE_BUILD)/3_1_global_place.inputs: $(TILE_BUILD)/2_4_power.odb $(TILE_FLOW)/global_place.tcl $(TILE_SDC) \
		$(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_BUILD)/3_1_global_place.odb: $(TILE_BUILD)/3_1_global_place.inputs
	$(call tile_stage,$(TILE_FLOW)/global_place.tcl)

$(TILE_BUILD)/3_2_scan_stitch.inputs: $(TILE_BUILD)/3_1_global_place.odb $(TILE_FLOW)/scan_stitch.tcl $(TILE_SDC) \
		$(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_BUILD)/3_2_scan_stitch.odb: $(TILE_BUILD)/3_2_scan_stitch.inputs
	$(call tile_stage,$(TILE_FLOW)/scan_stitch.tcl)

$(TILE_BUILD)/3_3_place.inputs: $(TILE_BUILD)/3_2_scan_stitch.odb $(TILE_FLOW)/detail_place.tcl $(TILE_SDC) \
		$(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_BUILD)/3_3_place.odb: $(TILE_BUILD)/3_3_place.inputs
	$(call tile_stage,$(TILE_FLOW)/detail_place.tcl)

# Write the views of one corner (WC, TC or BC) of a stage database into a folder
define tile_view
	@mkdir -p $(TILE_BUILD)/logs
	cd $(TILE_ROOT) && VIEW_CORNER=$(1) TILE_STAGE=$(2) VIEW_DIR=$(3) TILE_BUILD=$(TILE_BUILD) \
		NUM_CORES=$(TILE_THREADS) openroad -no_init -no_splash -exit -threads $(TILE_THREADS) \
		-log $(TILE_BUILD)/logs/$(notdir $(3))_$(1).log $(TILE_FLOW)/views.tcl
endef

# Placed abstract and timing views for early work at the slice, one session for each corner
TILE_PLACED_VIEWS = $(TILE_BUILD)/views_placed

$(TILE_PLACED_VIEWS)/views.inputs: $(TILE_BUILD)/3_3_place.odb $(TILE_FLOW)/views.tcl $(TILE_SDC) \
		$(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_PLACED_VIEWS)/cdeq_tile_ss.lib $(TILE_PLACED_VIEWS)/cdeq_tile.lef &: $(TILE_PLACED_VIEWS)/views.inputs
	$(call tile_view,WC,3_3_place,$(TILE_PLACED_VIEWS))

# Each view waits for the one before, so the sessions never share the threads
$(TILE_PLACED_VIEWS)/cdeq_tile_tt.lib: $(TILE_PLACED_VIEWS)/views.inputs $(TILE_PLACED_VIEWS)/cdeq_tile_ss.lib
	$(call tile_view,TC,3_3_place,$(TILE_PLACED_VIEWS))

$(TILE_PLACED_VIEWS)/cdeq_tile_ff.lib: $(TILE_PLACED_VIEWS)/views.inputs $(TILE_PLACED_VIEWS)/cdeq_tile_tt.lib
	$(call tile_view,BC,3_3_place,$(TILE_PLACED_VIEWS))

# Clock tree, global and detailed routing, fill
.PHONY: tile-cts tile-global-route tile-route tile-eco tile-final tile-gds tile-stage-paths tile-all
tile-cts: $(TILE_BUILD)/4_1_cts.odb
tile-global-route: $(TILE_BUILD)/5_1_global_route.odb
tile-route: $(TILE_BUILD)/5_2_route.odb
tile-eco: $(TILE_BUILD)/6_final.odb
tile-final: $(TILE_BUILD)/reports/final_timing.rpt
tile-gds: $(TILE_BUILD)/final.gds
tile-stage-paths: $(TILE_BUILD)/reports/stage_paths.tsv
tile-all: tile-views tile-gds tile-final tile-stage-paths

TILE_LATE = $(TILE_COMMON) $(TILE_FLOW)/corners.tcl

# TILE_HOLD_CELLS = behind (the default) puts the input pins' hold delay cells behind the input
# buffers and sizes every delay cell down, at the clock tree and again at global route
# (runs/tile_hold_cells.rst); given empty, repair's cells stay where tile route 4 had them
export TILE_HOLD_CELLS ?= behind
$(TILE_BUILD)/4_1_cts.inputs: $(TILE_BUILD)/3_3_place.odb $(TILE_FLOW)/cts.tcl $(TILE_SDC) $(TILE_LATE) tile-force
	$(call tile_hash,$(TILE_HOLD_CELLS))

$(TILE_BUILD)/4_1_cts.odb: $(TILE_BUILD)/4_1_cts.inputs
	$(call tile_stage,$(TILE_FLOW)/cts.tcl)

$(TILE_BUILD)/5_1_global_route.inputs: $(TILE_BUILD)/4_1_cts.odb $(TILE_FLOW)/global_route.tcl $(TILE_SDC) \
		$(TILE_LATE) tile-force
	$(call tile_hash,$(TILE_HOLD_CELLS))

$(TILE_BUILD)/5_1_global_route.odb: $(TILE_BUILD)/5_1_global_route.inputs
	$(call tile_stage,$(TILE_FLOW)/global_route.tcl)

$(TILE_BUILD)/5_2_route.inputs: $(TILE_BUILD)/5_1_global_route.odb $(TILE_FLOW)/route.tcl $(TILE_SDC) \
		$(TILE_LATE) tile-force
	$(call tile_hash,$(TILE_ROUTE_ITERATIONS))

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/5_2_route.inputs
	$(call tile_stage,$(TILE_FLOW)/route.tcl)

# Extract the routed tile, repair what it misses, and extract the result again
define tile_extract
	cd $(TILE_ROOT) && TILE_STAGE=$(1) TILE_BUILD=$(TILE_BUILD) NUM_CORES=$(TILE_THREADS) \
		openroad -no_init -no_splash -exit -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/$(1)_extract.log \
		$(TILE_FLOW)/extract.tcl
endef

$(TILE_BUILD)/5_2_route.spef: $(TILE_BUILD)/5_2_route.odb $(TILE_FLOW)/extract.tcl
	$(call tile_extract,5_2_route)

$(TILE_BUILD)/6_final.inputs: $(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/5_2_route.spef $(TILE_FLOW)/eco.tcl $(TILE_ROOT)/flow/common/eco.tcl \
		$(TILE_SDC) $(TILE_LATE) tile-force
	$(tile_hash)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/6_final.inputs
	$(call tile_stage,$(TILE_FLOW)/eco.tcl)

$(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/extract.tcl
	$(call tile_extract,6_final)

# Timing of the final tile in both sign-off modes
TILE_MODE_SDC = $(TILE_ROOT)/constraints/cdeq_tile_func.sdc $(TILE_ROOT)/constraints/cdeq_tile_shift.sdc

$(TILE_BUILD)/reports/final.inputs: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_FLOW)/final_report.tcl \
		$(TILE_SDC) $(TILE_MODE_SDC) $(TILE_LATE) tile-force
	$(tile_hash)

$(TILE_BUILD)/reports/final_timing.rpt: $(TILE_BUILD)/reports/final.inputs
	@mkdir -p $(TILE_BUILD)/logs
	cd $(TILE_ROOT) && TILE_MODE=func TILE_BUILD=$(TILE_BUILD) NUM_CORES=$(TILE_THREADS) \
		openroad -no_init -no_splash -exit -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/final_func.log $(TILE_FLOW)/final_report.tcl
	cd $(TILE_ROOT) && TILE_MODE=shift TILE_BUILD=$(TILE_BUILD) NUM_CORES=$(TILE_THREADS) \
		openroad -no_init -no_splash -exit -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/final_shift.log $(TILE_FLOW)/final_report.tcl
	cat $(TILE_BUILD)/reports/final_timing_func.rpt $(TILE_BUILD)/reports/final_timing_shift.rpt > $@

# Worst path of each pipeline stage at SS
$(TILE_BUILD)/reports/stage_paths.tsv: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_ROOT)/scripts/stage_paths.tcl
	cd $(TILE_ROOT) && TILE_BUILD=$(TILE_BUILD) NUM_CORES=$(TILE_THREADS) \
		openroad -no_init -no_splash -exit -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/stage_paths.log scripts/stage_paths.tcl

# Hand-off views of the final tile, one session for each corner
TILE_VIEW_DIR = $(TILE_BUILD)/views
TILE_HANDOFF = $(TILE_VIEW_DIR)/cdeq_tile.lef $(TILE_VIEW_DIR)/cdeq_tile_ss.lib $(TILE_VIEW_DIR)/cdeq_tile_tt.lib \
	$(TILE_VIEW_DIR)/cdeq_tile_ff.lib $(TILE_VIEW_DIR)/cdeq_tile.v $(TILE_VIEW_DIR)/cdeq_tile.spef $(TILE_VIEW_DIR)/cdeq_tile.sdc

tile-views: $(TILE_HANDOFF)

$(TILE_VIEW_DIR)/views.inputs: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_FLOW)/views.tcl $(TILE_SDC) \
		$(TILE_COMMON) tile-force
	$(tile_hash)

$(TILE_VIEW_DIR)/cdeq_tile_ss.lib $(TILE_VIEW_DIR)/cdeq_tile.lef $(TILE_VIEW_DIR)/cdeq_tile.v $(TILE_VIEW_DIR)/cdeq_tile.spef \
		$(TILE_VIEW_DIR)/cdeq_tile.sdc &: $(TILE_VIEW_DIR)/views.inputs
	$(call tile_view,WC,6_final,$(TILE_VIEW_DIR))
	@# the SPEF is copied with its source's date, which lies before views.inputs
	touch $(TILE_VIEW_DIR)/cdeq_tile.spef

$(TILE_VIEW_DIR)/cdeq_tile_tt.lib: $(TILE_VIEW_DIR)/views.inputs $(TILE_VIEW_DIR)/cdeq_tile_ss.lib
	$(call tile_view,TC,6_final,$(TILE_VIEW_DIR))

$(TILE_VIEW_DIR)/cdeq_tile_ff.lib: $(TILE_VIEW_DIR)/views.inputs $(TILE_VIEW_DIR)/cdeq_tile_tt.lib
	$(call tile_view,BC,6_final,$(TILE_VIEW_DIR))

# GDS from the routed DEF, streamed the way ORFS does, with a run-time .lyt whose LEF paths
# count from the DEF's folder, because KLayout reads them from there
TILE_GDS_DIR = $(TILE_BUILD)/gds
TILE_CELL_LEFS = $(filter-out %_SRAM_1x_220121a.lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef))
TILE_CELL_GDS = $(filter-out %_SRAM_220121a.gds,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds))

$(TILE_GDS_DIR)/cdeq_tile.def: $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/write_def.tcl
	$(call tile_stage,$(TILE_FLOW)/write_def.tcl)

$(TILE_GDS_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(@D)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(@D)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(@D)/klayout_tech.lef $(TILE_CELL_LEFS) --reference-dir $(@D)

$(TILE_BUILD)/final.gds: $(TILE_GDS_DIR)/cdeq_tile.def $(TILE_GDS_DIR)/klayout.lyt
	set -o pipefail; klayout -zz -rd design_name=cdeq_tile -rd in_def=$(TILE_GDS_DIR)/cdeq_tile.def \
		-rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(TILE_GDS_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_BUILD)/logs/gds.log
