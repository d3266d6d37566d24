# Hand-off of both levels: the views, their checks and the tables of the integration notes
#
# make handoff builds both levels to their final databases and views first (tile-all,
# slice-gds, slice-views). The targets below read those databases and build nothing upstream,
# so they can be pointed at another build, a snapshot for example:
#
#   make handoff-views handoff-check TILE_BUILD=/var/cache/mafra-snap/tile SLICE_BUILD=/var/cache/mafra-snap/slice \
#     CHECKS_SIGNOFF=/var/cache/mafra-snap/signoff
#
# handoff-assemble  views of both levels in build/handoff (scripts/handoff_views.sh)
# handoff-doc       the stage path and duplication tables for doc/integration.rst (doc/generated)
# handoff-check     the three checks of the hand-off, each run even when one before it fails
# handoff-test      each check fed a bad input and seen to fail, and the hand-off seen to pass

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/checks/handoff
HANDOFF_DOC ?= $(HANDOFF_ROOT)/doc/generated
HANDOFF_JOBS ?= 3
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
# The slice's sign-off run, whose equivalence check the duplication table cites when it ran on
# the same database
HANDOFF_SLICE_SIGNOFF ?= $(CHECKS_SLICE_SIGNOFF)

# Slice stages that read the tile views, with their inputs listed as slice.mk hashes them
# (slice_hash of the stage's script, its database and its other inputs); keep them in step.
HANDOFF_SLICE_RECORDS = \
	--record synth $(SLICE_RESULTS)/1_synth.odb.inputs \
	  "$(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_SDC) $(SLICE_TILE) $(SLICE_ENV)" \
	--record route $(SLICE_BUILD)/5_2_route.odb.inputs \
	  "$(SLICE_FLOW)/route.tcl $(SLICE_BUILD)/5_1_global_route.odb $(SLICE_LATE)" \
	--record gds $(SLICE_BUILD)/final.gds.inputs \
	  "$(SLICE_BUILD)/5_3_final.odb $(SLICE_TILE_GDS) $(SLICE_TILE_VIEWS)/cdeq_tile.lef"

.PHONY: handoff-views handoff-assemble handoff-doc handoff-check handoff-test
.PHONY: handoff-lef-check handoff-liberty-check handoff-tile-view-check handoff-paths

# The hand-off folder and the tables, from the databases as they stand
handoff-views:
	$(MAKE) --no-print-directory handoff-assemble
	$(MAKE) --no-print-directory handoff-doc

handoff-assemble:
	cd $(HANDOFF_ROOT) && HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_JOBS=$(HANDOFF_JOBS) \
		HANDOFF_TILE_BUILD=$(TILE_BUILD) HANDOFF_TILE_VIEWS=$(TILE_VIEW_DIR) \
		HANDOFF_SLICE_BUILD=$(SLICE_BUILD) HANDOFF_SLICE_VIEWS=$(SLICE_BUILD)/views \
		scripts/handoff_views.sh

handoff-doc:
	cd $(HANDOFF_ROOT) && python3 scripts/handoff_tables.py --handoff $(HANDOFF) --tile-build $(TILE_BUILD) \
		--slice-build $(SLICE_BUILD) --signoff $(HANDOFF_SLICE_SIGNOFF) --out $(HANDOFF_DOC)/handoff_tables.rst

# Every check runs, and the target fails if any did
handoff-check:
	@status=0; \
	for target in handoff-lef-check handoff-tile-view-check handoff-liberty-check; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "make handoff-check: some checks failed, see above"; fi; \
	exit $$status

# The slice's and the tile's LEF against the port and edge tables and the locked outline
handoff-lef-check:
	@status=0; \
	cd $(HANDOFF_ROOT) && for level in slice tile; do \
	  python3 scripts/handoff_lef_check.py --level $$level --lef $(HANDOFF)/cdeq_$$level/cdeq_$$level.lef \
	    --tech-lef $(HANDOFF_TECH_LEF) --def $$([ $$level = tile ] && echo $(TILE_BUILD) || echo $(SLICE_BUILD))/gds/cdeq_$$level.def \
	    || status=1; \
	done; \
	exit $$status

# The tile views that the hand-off ships are the ones the slice was made with
handoff-tile-view-check:
	@echo "handoff-tile-view-check: $(HANDOFF)/cdeq_tile against $(TILE_VIEW_DIR) and the slice's records in $(SLICE_BUILD)"
	@cd $(HANDOFF_ROOT) && python3 scripts/handoff_tile_view.py --shipped $(HANDOFF)/cdeq_tile --tile-build $(TILE_BUILD) \
		--tile-views $(TILE_VIEW_DIR) --placed-views $(TILE_PLACED_VIEWS) --slice-tile-views $(SLICE_TILE_VIEWS) \
		--slice-tile-gds $(SLICE_TILE_GDS) --slice-gds-lef $(SLICE_BUILD)/gds/cdeq_tile.lef $(HANDOFF_SLICE_RECORDS)

# Both Liberty views against flat timing on a few boundary paths at SS and FF
handoff-liberty-check:
	cd $(HANDOFF_ROOT) && python3 scripts/handoff_liberty.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/liberty \
		--jobs $(HANDOFF_JOBS)

# Each check against bad inputs and the hand-off; the tests take the same make variables
HANDOFF_TEST_VARS = TILE_BUILD=$(TILE_BUILD) SLICE_BUILD=$(SLICE_BUILD) SLICE_TILE_VIEWS=$(SLICE_TILE_VIEWS) \
	SLICE_TILE_GDS=$(SLICE_TILE_GDS) HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_JOBS=$(HANDOFF_JOBS)
# The tile view test feeds the placed tile's views as a bad input, so they are built first.
handoff-test: tile-views-placed
	@status=0; \
	cd $(HANDOFF_ROOT) && for test in lef tile_view liberty; do \
	  bash tests/run_handoff_$${test}_test.sh $(HANDOFF_TEST_VARS) || status=1; \
	done; \
	exit $$status

# The folders that the tests read, for the same make variables
handoff-paths:
	@echo "HANDOFF=$(HANDOFF)"
	@echo "HANDOFF_WORK=$(HANDOFF_WORK)"
	@echo "HANDOFF_JOBS=$(HANDOFF_JOBS)"
	@echo "HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF)"
	@echo "HANDOFF_TILE_BUILD=$(TILE_BUILD)"
	@echo "HANDOFF_TILE_VIEWS=$(TILE_VIEW_DIR)"
	@echo "HANDOFF_TILE_PLACED_VIEWS=$(TILE_PLACED_VIEWS)"
	@echo "HANDOFF_SLICE_BUILD=$(SLICE_BUILD)"
