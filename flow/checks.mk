# Project checks beside sign-off: scan shift, four-state reset and block targets

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
RESULTS      ?= build/flow/results/asap7/jabiru_gmp/$(FLOW_VARIANT)

SCAN_NETLIST     ?=
XPROP_NETLIST    ?= $(RESULTS)/1_2_yosys.v
TARGETS_DATABASE ?= $(RESULTS)/6_final.odb
TARGETS_STAGE    ?=
IR_REPORT        ?= build/signoff/jabiru_gmp/report.json

.PHONY: check-scan check-xprop check-targets

check-scan:
	FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) scripts/scan_shift_sim.sh $(SCAN_NETLIST)

check-xprop:
	FLOW_HOME=$(FLOW_HOME) scripts/xprop_sim.sh $(XPROP_NETLIST)

check-targets:
	FLOW_HOME=$(FLOW_HOME) DATABASE=$(TARGETS_DATABASE) STAGE=$(TARGETS_STAGE) REPORT=$(IR_REPORT) \
	  openroad -no_splash -exit -threads 1 scripts/check_targets.tcl
