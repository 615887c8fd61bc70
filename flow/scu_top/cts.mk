# Clock tree settings

# Trunks and legs, built before the tree; the tree builder adds the trees
# below the stop taps
export TOP_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_SL
export TOP_TRUNK_SPACING = 100
export TOP_LEG_STAGES    = 3
export CTS_BUF_LIST = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/cts_trunk.tcl
