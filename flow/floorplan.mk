# Floorplan settings

# The floorplan's repair times without wires, and took six minutes on a
# third of the design, so the synthesis buffers are removed instead.
export REMOVE_ABC_BUFFERS = 1

export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_NOTCH_WIDTH = 0.40
export FLOORPLAN_NOTCH_HEIGHT = 0.45

# Outline frozen with the RTL (width and height of the L's box in um)
export FLOORPLAN_DIE_SIZE = 257.472 259.2

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 2.5 2.7
export MACRO_ROWS_HALO_X  = 2.5
export MACRO_ROWS_HALO_Y  = 2.7
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
