# Final stage settings

# Merge the finished tile's layout into the top's GDS once there is one
TILE_GDS ?= $(PROJECT_DIR)/build/scu_tile/results/asap7/scu_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(TILE_GDS))

# Give M8 and M9 the extraction rules' resistance for the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
