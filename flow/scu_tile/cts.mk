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
