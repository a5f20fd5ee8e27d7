# Placement settings
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place.tcl
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan flops are swapped in and stitched by location once cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_insert.tcl

# Routed wires loaded some data pins past Liberty's slew limit by up to 4%
# against the estimates of placement and global routing (run r14).
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10
