# Routing settings
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
