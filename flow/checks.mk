# Project checks beside sign-off: scan shift, four-state reset and block targets

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
RESULTS      ?= build/flow/results/asap7/jabiru_gmp/$(FLOW_VARIANT)

SCAN_NETLIST     ?=
XPROP_NETLIST    ?= $(RESULTS)/1_2_yosys.v
TARGETS_DATABASE ?= $(RESULTS)/6_final.odb
TARGETS_STAGE    ?=
IR_REPORT        ?= build/signoff/jabiru_gmp/report.json

.PHONY: check-scan check-xprop check-targets check-shift-exceptions check-switch check-formal

check-scan:
	FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) scripts/scan_shift_sim.sh $(SCAN_NETLIST)

check-xprop:
	FLOW_HOME=$(FLOW_HOME) scripts/xprop_sim.sh $(XPROP_NETLIST)

check-targets:
	FLOW_HOME=$(FLOW_HOME) DATABASE=$(TARGETS_DATABASE) STAGE=$(TARGETS_STAGE) REPORT=$(IR_REPORT) \
	  openroad -no_splash -exit -threads 1 scripts/check_targets.tcl

# Scan shift domain clocks on the final netlist
SHIFT_NETLIST ?= $(RESULTS)/6_final.v
SHIFT_TOP     ?= jabiru_gmp
SHIFT_SDC     ?= constraints/jabiru_gmp_scan_shift.sdc

check-shift-exceptions:
	@mkdir -p build/checks/shift
	NETLIST=$(SHIFT_NETLIST) TOP=$(SHIFT_TOP) SDC=$(SHIFT_SDC) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_splash -exit scripts/check_shift_exceptions.tcl > build/checks/shift/check.log 2>&1; \
	  status=$$?; grep -v "^Warning 1212" build/checks/shift/check.log; exit $$status

# The line clock switch over many seeds. The routed corners run only where
# the variant has a final netlist and SPEF.
SWITCH_SEEDS ?= 32

check-switch:
	FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) SEEDS=$(SWITCH_SEEDS) scripts/clock_switch_sweep.sh \
	  rtl $(if $(and $(wildcard $(RESULTS)/6_final.v),$(wildcard $(RESULTS)/6_final.spef)),ss ff)

# Equivalence proofs of the two surviving mutants. The *_visible tasks place a
# mutant that does change the outputs, and each of them must fail.
FORMAL_WORK  ?= build/checks/formal
FORMAL_TASKS ?=

check-formal:
	FORMAL_WORK=$(FORMAL_WORK) scripts/formal_mutants.sh $(FORMAL_TASKS)
