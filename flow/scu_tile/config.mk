# Tile layout settings

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)

include $(TILE_FLOW_DIR)/../common/asap7.mk

export DESIGN_NAME     = scu_tile
export DESIGN_NICKNAME = scu_tile
export PLATFORM        = asap7

# Constraints of the flow's own stages
export SDC_FILE = $(PROJECT_DIR)/constraints/scu_tile$(GRADE_SUFFIX)_flow.sdc

# Libraries
# Synthesis and timing run at the slow corner; repair sees both.
export ASAP7_USE_VT    = $(VT_FLAVOURS)
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_LEFS = $(SRAM_LEF)

# Signals route on M2 to M6, and M1 carries only the cells' own pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(TILE_FLOW_DIR)/floorplan.mk
include $(TILE_FLOW_DIR)/place.mk
include $(TILE_FLOW_DIR)/cts.mk
include $(TILE_FLOW_DIR)/route.mk
include $(TILE_FLOW_DIR)/final.mk
