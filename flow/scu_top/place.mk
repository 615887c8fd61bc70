# Placement settings

# Keep stop A compact at the spine's west end
# At lower densities the placer spreads it along the spine, whose 54 um
# then carry all of its local wiring beside the buses.
export PLACE_DENSITY = 0.6

# Crosstalk cures left out from the first placement step on
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_PARTS_TCL)

# Chains stitched again in placement order
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/../common/place_scan_stitch.tcl

# Setup repair of the placed top, ahead of legalization
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
