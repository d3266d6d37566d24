# Slice flow targets

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_PROJECT := $(abspath $(SLICE_FLOW)/../..)
SLICE_BUILD ?= $(SLICE_PROJECT)/build/slice
SLICE_THREADS ?= 8
# Detailed route alone runs at twelve threads (peak memory about 30 GB at eight): nothing
# else of make signoff runs beside it
export SLICE_ROUTE_THREADS ?= 12
SLICE_TILE_VIEWS ?= $(SLICE_PROJECT)/build/tile/views
SLICE_SDC ?= $(SLICE_PROJECT)/constraints/cdeq_slice_flow.sdc

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan twin,
# can only be added on the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_BUILD) TILE_VIEWS=$(SLICE_TILE_VIEWS) \
  SDC_FILE=$(SLICE_SDC) NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/cdeq_slice/base
SLICE_ENV := $(SLICE_BUILD)/flow.env
SLICE_RTL = $(sort $(wildcard $(SLICE_PROJECT)/rtl/cdeq_slice*.v)) \
  $(SLICE_PROJECT)/rtl/cdeq_sync2.v $(SLICE_PROJECT)/rtl/cdeq_reset_sync.v \
  $(SLICE_PROJECT)/rtl/cdeq_defines.vh
SLICE_TILE = $(SLICE_TILE_VIEWS)/cdeq_tile.lef $(SLICE_TILE_VIEWS)/cdeq_tile_ss.lib
SLICE_COMMON = $(SLICE_PROJECT)/flow/common/checks.tcl $(SLICE_PROJECT)/flow/common/scan.tcl \
  $(SLICE_PROJECT)/flow/common/fanout.tcl
SLICE_SETUP = $(SLICE_FLOW)/setup.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_TILE) $(SLICE_ENV)

# Hash the content of a list of files
slice_hash = $$(sha256sum $(1) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1)

# Run a stage when the content of its inputs has changed
# $(1) database written, $(2) script, $(3) database read, $(4) other inputs
define slice_stage
	@hash=$(call slice_hash,$(2) $(3) $(4)); \
	if [ -f $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" = "$$hash" ]; then \
	  echo "slice: $(notdir $(1)) is up to date"; \
	else \
	  echo "slice: $(notdir $(2)) writes $(notdir $(1))"; \
	  rm -f $(1) $(1).inputs; \
	  mkdir -p $(SLICE_BUILD)/logs; \
	  log=$(SLICE_BUILD)/logs/$(basename $(notdir $(1))).log; \
	  start=$$(date +%s); \
	  if ! ( . $(SLICE_ENV) && THREADS=$(SLICE_THREADS) INPUT_ODB=$(3) STAGE_ODB=$(1) openroad -exit -no_init $(2) ) > $$log 2>&1; then \
	    tail -n 20 $$log; echo "slice: $(notdir $(2)) failed, see $$log"; exit 1; \
	  fi; \
	  echo "slice: $(notdir $(1)) written in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(1).inputs; \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-env

# Collect the stage settings from the platform and config.mk
slice-env:
	@mkdir -p $(SLICE_BUILD)
	@$(SLICE_ORFS) print-LIB_FILES print-SET_RC_TCL print-PLATFORM_DIR print-PLACE_SITE \
	  print-TAP_CELL_NAME print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  print-MIN_CLK_ROUTING_LAYER print-PLACE_DENSITY print-DONT_USE_CELLS \
	  print-BC_NLDM_LIB_FILES print-PLATFORM_TCL print-FILL_CELLS print-RCX_RULES \
	  | sed -E "s/^([A-Z_]+): *(.*)$$/export \1='\2'/" > $(SLICE_ENV).new
	@{ echo "export FAST_LIB_FILES=\"\$$BC_NLDM_LIB_FILES $(SLICE_TILE_VIEWS)/cdeq_tile_ff.lib\""; \
	   echo "export PROJECT_DIR='$(SLICE_PROJECT)'"; \
	   echo "export REPORTS='$(SLICE_BUILD)/reports'"; \
	   echo "export SDC_FILE='$(SLICE_SDC)'"; \
	   echo "export SYNTH_ODB='$(SLICE_RESULTS)/1_synth.odb'"; } >> $(SLICE_ENV).new
	@cmp -s $(SLICE_ENV).new $(SLICE_ENV) || mv $(SLICE_ENV).new $(SLICE_ENV)
	@rm -f $(SLICE_ENV).new

# Synthesize from clean whenever the RTL, settings, constraints or tile views change
# The netlist is copied to synth.v, where sign-off reads it.
slice-synth: slice-env
	@hash=$(call slice_hash,$(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_SDC) $(SLICE_TILE) $(SLICE_ENV)); \
	if [ -f $(SLICE_RESULTS)/1_synth.odb ] && [ "$$(cat $(SLICE_RESULTS)/1_synth.odb.inputs 2>/dev/null)" = "$$hash" ]; then \
	  echo "slice: 1_synth.odb is up to date"; \
	else \
	  echo "slice: synthesis"; \
	  start=$$(date +%s); \
	  $(SLICE_ORFS) clean_synth > /dev/null; \
	  TMPDIR=/tmp $(SLICE_ORFS) synth > $(SLICE_BUILD)/synth.log 2>&1 || { tail -n 20 $(SLICE_BUILD)/synth.log; exit 1; }; \
	  echo "slice: 1_synth.odb written in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(SLICE_RESULTS)/1_synth.odb.inputs; \
	fi
	@cmp -s $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/synth.v || cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/synth.v

# Build the floorplan, pins, power grid, scan flops and placement regions
slice-floorplan: slice-synth
	$(call slice_stage,$(SLICE_BUILD)/2_1_floorplan.odb,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_RESULTS)/1_synth.odb,$(SLICE_FLOW)/grid.tcl $(SLICE_ENV))
	$(call slice_stage,$(SLICE_BUILD)/2_2_pdn.odb,$(SLICE_FLOW)/pdn.tcl,$(SLICE_BUILD)/2_1_floorplan.odb,$(SLICE_FLOW)/grid.tcl $(SLICE_FLOW)/tracks.tcl $(SLICE_ENV))
	$(call slice_stage,$(SLICE_BUILD)/2_3_pins.odb,$(SLICE_FLOW)/pins.tcl,$(SLICE_BUILD)/2_2_pdn.odb,$(SLICE_FLOW)/tracks.tcl $(SLICE_ENV))
	$(call slice_stage,$(SLICE_BUILD)/2_4_scan.odb,$(SLICE_FLOW)/scan_swap.tcl,$(SLICE_BUILD)/2_3_pins.odb,$(SLICE_COMMON) $(SLICE_ENV))
	$(call slice_stage,$(SLICE_BUILD)/2_5_regions.odb,$(SLICE_FLOW)/regions.tcl,$(SLICE_BUILD)/2_4_scan.odb,$(SLICE_SETUP))

# Place, duplicate registers, stitch the chains, repair and legalize
slice-place: slice-floorplan
	$(call slice_stage,$(SLICE_BUILD)/3_1_global_place.odb,$(SLICE_FLOW)/global_place.tcl,$(SLICE_BUILD)/2_5_regions.odb,$(SLICE_SETUP))
	$(call slice_stage,$(SLICE_BUILD)/3_2_duplicate.odb,$(SLICE_FLOW)/duplicate.tcl,$(SLICE_BUILD)/3_1_global_place.odb,$(SLICE_SETUP))
	$(call slice_stage,$(SLICE_BUILD)/3_3_place.odb,$(SLICE_FLOW)/place.tcl,$(SLICE_BUILD)/3_2_duplicate.odb,$(SLICE_SETUP) $(SLICE_FLOW)/repeaters.tcl $(SLICE_FLOW)/areas.tcl)

# Clock tree, global and detailed routing, fill, timing and GDS
.PHONY: slice-cts slice-global-route slice-route slice-slew slice-eco slice-names slice-final slice-gds

SLICE_LATE = $(SLICE_SETUP) $(SLICE_TILE_VIEWS)/cdeq_tile_ff.lib $(SLICE_FLOW)/areas.tcl $(SLICE_FLOW)/hold_trim.tcl
SLICE_MODE_SDC = $(SLICE_PROJECT)/constraints/cdeq_slice_func.sdc $(SLICE_PROJECT)/constraints/cdeq_slice_shift.sdc

slice-cts: slice-place
	$(call slice_stage,$(SLICE_BUILD)/4_1_cts.odb,$(SLICE_FLOW)/cts.tcl,$(SLICE_BUILD)/3_3_place.odb,$(SLICE_LATE) $(SLICE_FLOW)/clock_trunk.tcl)

slice-global-route: slice-cts
	$(call slice_stage,$(SLICE_BUILD)/5_1_global_route.odb,$(SLICE_FLOW)/global_route.tcl,$(SLICE_BUILD)/4_1_cts.odb,$(SLICE_LATE))

slice-route: slice-global-route
	$(call slice_stage,$(SLICE_BUILD)/5_2_route.odb,$(SLICE_FLOW)/route.tcl,$(SLICE_BUILD)/5_1_global_route.odb,$(SLICE_LATE))

# Repair the slew misses of the extracted layout by sizing drivers and splitting nets,
# and route the changed nets again
slice-slew: slice-route
	$(call slice_stage,$(SLICE_BUILD)/5_2_slew.odb,$(SLICE_FLOW)/eco_slew.tcl,$(SLICE_BUILD)/5_2_route.odb,$(SLICE_LATE) \
	  $(SLICE_FLOW)/extract.tcl $(SLICE_PROJECT)/constraints/cdeq_slice_func.sdc)

# Repair the last setup and hold misses by threshold swaps on the extracted layout
slice-eco: slice-slew
	$(call slice_stage,$(SLICE_BUILD)/5_2_eco.odb,$(SLICE_FLOW)/eco.tcl,$(SLICE_BUILD)/5_2_slew.odb,$(SLICE_LATE) \
	  $(SLICE_FLOW)/extract.tcl $(SLICE_FLOW)/eco_shift.tcl $(SLICE_PROJECT)/flow/common/eco.tcl \
	  $(SLICE_PROJECT)/constraints/cdeq_slice_func.sdc $(SLICE_PROJECT)/constraints/cdeq_slice_shift.sdc)

# Rename the nets that share a cell's name, for the sign-off netlist
slice-names: slice-eco
	$(call slice_stage,$(SLICE_BUILD)/5_3_final.odb,$(SLICE_FLOW)/final_names.tcl,$(SLICE_BUILD)/5_2_eco.odb,$(SLICE_ENV))

# Time the routed slice in both sign-off modes, extracted once for each corner
slice-final: slice-names
	@hash=$(call slice_hash,$(SLICE_FLOW)/final_report.tcl $(SLICE_BUILD)/5_3_final.odb $(SLICE_MODE_SDC) $(SLICE_LATE)); \
	if [ "$$(cat $(SLICE_BUILD)/reports/final.inputs 2>/dev/null)" = "$$hash" ]; then \
	  echo "slice: final timing is up to date"; \
	else \
	  for mode in func shift; do \
	    echo "slice: final_report.tcl times mode $$mode"; \
	    if ! ( . $(SLICE_ENV) && THREADS=$(SLICE_THREADS) INPUT_ODB=$(SLICE_BUILD)/5_3_final.odb SLICE_MODE=$$mode \
	        openroad -exit -no_init $(SLICE_FLOW)/final_report.tcl ) > $(SLICE_BUILD)/logs/final_$$mode.log 2>&1; then \
	      tail -n 20 $(SLICE_BUILD)/logs/final_$$mode.log; exit 1; \
	    fi; \
	  done; \
	  echo $$hash > $(SLICE_BUILD)/reports/final.inputs; \
	fi

# Stream the routed DEF with the tiles' GDS, the way ORFS does, with a run-time .lyt
# whose LEF paths count from the DEF's folder, because KLayout reads them from there
SLICE_TILE_GDS ?= $(SLICE_PROJECT)/build/tile/final.gds
SLICE_GDS_DIR = $(SLICE_BUILD)/gds
SLICE_CELL_LEFS = $(filter-out %_SRAM_1x_220121a.lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef))
SLICE_CELL_GDS = $(filter-out %_SRAM_220121a.gds,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds))

slice-gds: slice-names
	@mkdir -p $(SLICE_GDS_DIR)
	@hash=$(call slice_hash,$(SLICE_BUILD)/5_3_final.odb $(SLICE_TILE_GDS) $(SLICE_TILE_VIEWS)/cdeq_tile.lef); \
	if [ -f $(SLICE_BUILD)/final.gds ] && [ "$$(cat $(SLICE_BUILD)/final.gds.inputs 2>/dev/null)" = "$$hash" ]; then \
	  echo "slice: final.gds is up to date"; \
	else \
	  echo "slice: streaming final.gds"; \
	  ( . $(SLICE_ENV) && INPUT_ODB=$(SLICE_BUILD)/5_3_final.odb STAGE_DEF=$(SLICE_GDS_DIR)/cdeq_slice.def \
	    openroad -exit -no_init $(SLICE_FLOW)/write_def.tcl ) > $(SLICE_BUILD)/logs/write_def.log 2>&1 || exit 1; \
	  cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SLICE_GDS_DIR)/klayout_tech.lef; \
	  cp $(SLICE_TILE_VIEWS)/cdeq_tile.lef $(SLICE_GDS_DIR)/cdeq_tile.lef; \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(SLICE_GDS_DIR)/klayout.lyt --lef-files $(SLICE_GDS_DIR)/klayout_tech.lef $(SLICE_CELL_LEFS) \
	    $(SLICE_GDS_DIR)/cdeq_tile.lef --reference-dir $(SLICE_GDS_DIR) || exit 1; \
	  klayout -zz -rd design_name=cdeq_slice -rd in_def=$(SLICE_GDS_DIR)/cdeq_slice.def \
	    -rd in_files="$(SLICE_CELL_GDS) $(SLICE_TILE_GDS)" -rd seal_file="" -rd out_file=$(SLICE_BUILD)/final.gds \
	    -rd tech_file=$(SLICE_GDS_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(SLICE_BUILD)/logs/gds.log; exit 1; }; \
	  echo $$hash > $(SLICE_BUILD)/final.gds.inputs; \
	fi
