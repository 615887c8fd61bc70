# Floorplan settings

# Outline of the 1.5 GHz grade's synthesized area at 62%, macros, taps and
# scan flops included, which both grades keep
# Four tiles stand side by side on the cluster's 2.5:1 die, two rows with
# the spine between them, which makes a tile about 1.4 times as wide as tall.
export TILE_UTILIZATION = 62
export TILE_ASPECT      = 1.4
export TILE_CORE_SIZE   = 183.6 131.22
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan_outline.tcl

# Pins on the spine edge, in the team's order
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/floorplan_pins.tcl

# Scan flops in place of the plain ones, in four chains
export SCAN_CHAINS = 4
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/../common/floorplan_scan_swap.tcl

# Macros along the north edge in facing pairs
export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/floorplan_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Taps and keep-outs
export TAPCELL_TCL = $(TILE_FLOW_DIR)/floorplan_taps.tcl

# Power grid
export PDN_TCL = $(TILE_FLOW_DIR)/floorplan_power.tcl
