# Top layout settings

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

include $(TOP_FLOW_DIR)/../common/asap7.mk

export DESIGN_NAME     = scu_top
export DESIGN_NICKNAME = scu_top
export PLATFORM        = asap7

# Constraints for the flow's own stages, read again after the clock tree
export TOP_SDC  = $(PROJECT_DIR)/constraints/scu_top$(GRADE_SUFFIX)_flow.sdc
export SDC_FILE = $(TOP_SDC)

# Sign-off's modes, which the repairs time from placement on
export TOP_FUNC_SDC  = $(PROJECT_DIR)/constraints/scu_top$(GRADE_SUFFIX)_func.sdc
export TOP_SHIFT_SDC = $(PROJECT_DIR)/constraints/scu_top$(GRADE_SUFFIX)_shift.sdc

# Tile views
# The abstract of the tile's latest layout, with a Liberty model of each
# corner where one has been written, from the routed tile where the build
# names its models
TILE_VIEWS     ?= $(PROJECT_DIR)/build/scu_top/tile_views
TILE_MODELS    ?= $(TILE_VIEWS)
export TILE_LEF = $(TILE_VIEWS)/scu_tile.lef
TILE_SLOW_LIB  := $(wildcard $(TILE_MODELS)/scu_tile_slow.lib)
TILE_FAST_LIB  := $(wildcard $(TILE_MODELS)/scu_tile_fast.lib)

# Libraries
# Synthesis and timing run at the slow corner; repair sees both.
export ASAP7_USE_VT    = $(VT_FLAVOURS)
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)
export ADDITIONAL_LEFS = $(TILE_LEF)

# Signals route on M2 to M7, and M8 and M9 carry only the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Gates in front of stop B's registers join its group before global
# placement, which would otherwise keep them out of its region
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_stop_b.tcl

include $(TOP_FLOW_DIR)/floorplan.mk
include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
include $(TOP_FLOW_DIR)/final.mk
