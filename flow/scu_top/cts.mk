# Clock tree settings

# Trunks and legs, built before the tree; the tree builder adds the trees
# below the stop taps
export TOP_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_SL
export TOP_TRUNK_SPACING = 100
export TOP_LEG_STAGES    = 3
export CTS_BUF_LIST = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/cts_prepare.tcl

# Leg balance and repair after the tree, against the flow's constraints
# read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl

# Lead of the ring legs over the core legs, in ps at the slow corner
export TOP_RING_LEAD = 15

# Clock latency inside a tile, in ps at the slow corner, where the tile's
# views record none
# The routed tile's registers arrive 144 ps after its clk pin and 140 ps
# after its ring_clk pin on average. The views of the routed tile record
# these means, which then take precedence.
export TOP_TILE_LATENCY = clk 144 ring_clk 140

# Hold margin, in ps, for the repairs after the tree and after global routing
export HOLD_SLACK_MARGIN = 5
