# Routing settings
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# Detailed routing: pin access and track assignment by the stock command, then
# the passes of flow/route_steps.tcl in smaller windows
export DETAILED_ROUTE_ARGS         = -single_step_dr -verbose 1
export POST_DETAIL_ROUTE_TCL       = $(FLOW_DIR)/route_steps.tcl
export DETAILED_ROUTE_END_ITERATION = 16

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
