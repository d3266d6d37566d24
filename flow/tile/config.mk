# Lane tile flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME = cdeq_tile
export DESIGN_NICKNAME = cdeq_tile
export PLATFORM = asap7
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/cdeq_tile*.v)) $(RTL_DIR)/cdeq_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/constraints/cdeq_tile_flow.sdc
export WORK_HOME ?= $(PROJECT_DIR)/build/tile/orfs

# Synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
# The window capture rows at the south edge packed to 84% at a density of 0.68 and to 97%
# once hold repair had added its delay cells, which the router could not clear.
export PLACE_DENSITY = 0.62

# Pins by edge, each a list of port name patterns
export PINS_SOUTH = core_clk core_rst_n win_valid win_data*
export PINS_WEST = act_* scan_en scan_in* scan_out*
export PINS_NORTH = out_valid out_data*
export PINS_EAST =

# Scan
export SCAN_CHAINS = 2
