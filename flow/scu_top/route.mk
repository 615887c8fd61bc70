# Routing settings

# Flow constraints read again ahead of the global route's repair
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_constraints.tcl
