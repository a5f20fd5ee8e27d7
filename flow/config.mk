# OpenROAD-flow-scripts settings for jabiru_gmp on ASAP7

export PLATFORM       = asap7
export DESIGN_NAME    = jabiru_gmp
export DESIGN_NICKNAME = jabiru_gmp

# Sources and constraints come from the top Makefile
export VERILOG_FILES  = $(RTL_FILES)
export SDC_FILE       = $(FLOW_SDC)

# Libraries
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# The kit ships one typical view of each register file, so it stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Signal routing on M1 to M7, with M1 inside the cells
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
