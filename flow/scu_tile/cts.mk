# Clock tree settings

# Slew aim at register clock pins, in ps at the slow corner
# Sign-off allows 60 ps at the typical corner, where the kit's slews are
# about a third faster.
export CTS_MAX_SLEW = 60

# Tree cells
# SLVT buffers keep the insertion delay within the tile's share of the
# budget; LVT ones gave about 25 ps more at the slow corner.
export CTS_BUF_LIST = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)

export PRE_CTS_TCL  = $(TILE_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl

# Repair after the tree, against the flow's constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(PROJECT_DIR)/constraints/scu_tile$(GRADE_SUFFIX)_flow.sdc

# Hold margin, in ps, for repair after the tree and after global routing
# The global-route estimate of hold came within 1 ps of sign-off's at the
# fast corner, so 5 ps covers that and the few ps that flat timing at the
# top can lose. A 10 ps margin added 380 buffers (28 um2) for paths that
# already met by 2 to 10 ps.
export HOLD_SLACK_MARGIN = 5

# SRAM clock buffers
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL

# Ring tree lead over the core tree, in ps at the slow corner
export RING_CLOCK_LEAD = 15

# Spread of the tree's large buffers, in um, and the least drive spread
# Rows reach the grid only by one-cut via stacks at the M5 straps, 2.7 um
# apart, and a row that ends at a macro's halo is fed from one side. Tree
# buffers of drive 12 to 24 draw 25 to 50 uW each, on every cycle. In the
# 1.6 GHz grade's tile, four of them stood in adjacent rows at one such end
# and read 0.593% of static drop against the tile's 0.4% share; spread a
# strap pitch from the rows' ends and from each other, the own drop analysis
# of that layout read 0.333% in place of 0.566%. Without the spread, the
# 1.5 GHz grade's tile read 0.424% on VDD at such a buffer; with it, 0.283%.
export TREE_SPREAD_UM        = 2.7
export TREE_SPREAD_MIN_DRIVE = 12
export TREE_SPREAD_TCL       = $(abspath $(TILE_FLOW_DIR)/cts_spread.tcl)
