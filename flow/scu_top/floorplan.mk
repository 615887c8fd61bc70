# Floorplan settings

# Outline from the tile's abstract: two rows of four tiles about the spine,
# and the port strip along the west edge
# The spine is as tall as its horizontal tracks need: the 512-bit buses,
# the bitmap links and stop A's own wiring all run along it.
export TOP_STRIP_WIDTH   = 20
export TOP_SPINE_HEIGHT  = 54.0
export TOP_CHANNEL_WIDTH = 2.16
export TOP_MARGIN        = 1.08
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_outline.tcl

# Ports on the west edge, clocks at the southwest corner
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan_pins.tcl

# Scan flops in place of the plain ones, in four chains
# The test clock divider runs on the tester clock itself, so it stays plain.
export SCAN_CHAINS  = 4
export SCAN_EXCLUDE = ^u_test_clock\.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/../common/floorplan_scan_swap.tcl

# Tiles and the region of stop B
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan_tiles.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TOP_STOP_B_LENGTH   = 80

# Power grid and bumps
export TOP_BUMP_PITCH = 50
export TOP_BUMP_SIZE  = 16
export PDN_TCL = $(TOP_FLOW_DIR)/floorplan_power.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/floorplan_tile_vias.tcl
