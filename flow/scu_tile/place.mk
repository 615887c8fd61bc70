# Placement settings

# The cells fill about a third of the area beside the macros, so a target
# of 55% keeps them near their pins and macros without crowding.
export PLACE_DENSITY = 0.55

# Chains stitched again in placement order
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/../common/place_scan_stitch.tcl
