# Placement settings
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place.tcl
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan flops are swapped in and stitched by location once cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_insert.tcl
