# Clock tree settings

# SLVT buffers keep the line tree's insertion under 350 ps from either pin.
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL        = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/cts_post.tcl

# Port budgets follow the built tree, so timing repair waits until the
# constraints are read again in the POST_CTS hook.
export SKIP_CTS_REPAIR_TIMING = 1
export JABIRU_SDC         = $(SDC_FILE)

# Register files need about 50 ps of hold on every input at both corners.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# The built and legalised tree ahead of the POST_CTS hook, kept as
# 4_1_pre_repair_hold_setup.odb, so that the hook's tree edits can be read
# again without building the tree anew.
export CTS_SNAPSHOTS      = 1
