# Jabiru-GMP build

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 10
FLOW_CPUS    ?= 0-9
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC     ?= constraints/jabiru_gmp_flow.sdc

WORK_HOME    := build/flow
STAMPS       := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
RESULTS      := $(WORK_HOME)/results/asap7/jabiru_gmp/$(FLOW_VARIANT)
REPORTS      := $(WORK_HOME)/reports/asap7/jabiru_gmp/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so it is passed here. DFFHQx4 has no
# scan twin, so synthesis must not use it.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The detailed router frees each batch of routed regions when the batch ends.
# With glibc's allocator that memory stayed with the process, and the first
# pass of run r13 outgrew the machine's 48 GB. jemalloc hands it back. Only
# detailed routing (the flow's, and the routed ECO's first session) uses it,
# because OpenROAD stopped with signal 11 under it in sessions that read the
# constraints (run r15b).
JEMALLOC     ?= $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk FLOW_DIR=flow WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(FLOW_SDC) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)

# Inputs of each stage, by content
SDC_INPUTS       := $(FLOW_SDC) $(wildcard constraints/*.tcl)
SYNTH_INPUTS     := flow/config.mk flow/synth.mk $(RTL_FILES) $(SDC_INPUTS)
FLOORPLAN_INPUTS := flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/pins.tcl \
                    flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/place.mk flow/outline.tcl flow/place.tcl flow/scan_insert.tcl
CTS_INPUTS       := $(SDC_INPUTS) flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_far_leaves.tcl flow/cts_split_feeders.tcl flow/cts_budgets.tcl
GRT_INPUTS       := flow/route.mk flow/route_pre.tcl
GRT_ECO_INPUTS   := flow/grt_eco.tcl flow/grt_eco_clock.tcl flow/grt_eco_shift.tcl flow/eco_procs.tcl \
                    constraints/jabiru_gmp_scan_shift.sdc constraints/jabiru_gmp_common.tcl
ROUTE_INPUTS     := flow/route.mk flow/route_steps.tcl
FINAL_INPUTS     := flow/final_pre.tcl
FLOW_SETTINGS    := $(FLOW_HOME) $(RTL_FILES) $(FLOW_SDC) $(DONT_USE) $(NUM_CORES)$(if $(FLOW_ARGS), $(FLOW_ARGS))$(if $(DETAIL_PLACEMENT_ARGS), $(DETAIL_PLACEMENT_ARGS))

.PHONY: ci_place ci_early ci_floorplan all synth floorplan place cts grt grt_eco route final eco check_floorplan image signoff_rtl signoff_early signoff ci clean_flow FORCE
all: place

# A stage's stamp changes only when the hash of its inputs changes, so a fresh
# checkout with new file dates rebuilds nothing.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ echo "$(FLOW_SETTINGS)"; cat /dev/null $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/synth.inputs: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.inputs: FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))
$(STAMPS)/place.inputs: FORCE
	$(call hash_inputs,$(PLACE_INPUTS))
$(STAMPS)/cts.inputs: FORCE
	$(call hash_inputs,$(CTS_INPUTS))
$(STAMPS)/grt.inputs: FORCE
	$(call hash_inputs,$(GRT_INPUTS))
$(STAMPS)/route.inputs: FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))
$(STAMPS)/final.inputs: FORCE
	$(call hash_inputs,$(FINAL_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.inputs $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs $(STAMPS)/place.done
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=flow/cts_budgets.tcl RUN_LOG_NAME_STEM=4_2_cts_budgets
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_pre_eco.odb
	touch $@

# Timing ECO after global routing: the merged constraints (flow/grt_eco.tcl),
# the clock slew copies (flow/grt_eco_clock.tcl), then hold in scan shift
# (flow/grt_eco_shift.tcl, fast corner only). It reads the stock stage's
# database, kept as 5_1_grt_pre_eco.odb, and writes 5_1_grt.odb for
# detailed routing.
# Where the clock slew session's incremental route stops with GRT-0183 on
# a net, the session runs again with that net in CLOCK_SLEW_SKIP (a copy's
# own net, clock_slew_net_N, stands for the leaf net it was cut from), up to
# GRT_ECO_CLOCK_TRIES sessions in all. Any other stop, or a stop on a net
# that is already skipped, ends the stage. Each
# session's log is kept as 5_1_grt_eco_clock_N.log.
GRT_ECO_CLOCK_TRIES ?= 8
GRT_ECO_CLOCK_LOG   := $(WORK_HOME)/logs/asap7/jabiru_gmp/$(FLOW_VARIANT)/5_1_grt_eco_clock.log

$(STAMPS)/grt_eco.inputs: FORCE
	$(call hash_inputs,$(GRT_ECO_INPUTS))

$(STAMPS)/grt_eco.done: $(STAMPS)/grt_eco.inputs $(STAMPS)/grt.done
	$(ORFS) run RUN_SCRIPT=flow/grt_eco.tcl RUN_LOG_NAME_STEM=5_1_grt_eco
	@skip=""; try=1; \
	while :; do \
	  echo "clock slew session $$try, CLOCK_SLEW_SKIP=\"$$skip\""; \
	  if CLOCK_SLEW_SKIP="$$skip" $(ORFS) run RUN_SCRIPT=flow/grt_eco_clock.tcl RUN_LOG_NAME_STEM=5_1_grt_eco_clock; then \
	    cp $(GRT_ECO_CLOCK_LOG) $(GRT_ECO_CLOCK_LOG:.log=_$$try.log); break; \
	  fi; \
	  cp $(GRT_ECO_CLOCK_LOG) $(GRT_ECO_CLOCK_LOG:.log=_$$try.log); \
	  net=`sed -n 's/^\[ERROR GRT-0183\] Net \(.*\): heap underflow.*/\1/p' $(GRT_ECO_CLOCK_LOG) | tr -d '\\\\'`; \
	  case "$$net" in \
	    clock_slew_net_*) net=`sed -n "s/^ECO: clock slew clock_slew_buf_$${net#clock_slew_net_} on \([^ ]*\) for .*/\1/p" $(GRT_ECO_CLOCK_LOG) | tr -d '\\\\'`;; \
	  esac; \
	  case " $$skip " in *" $$net "*) net="";; esac; \
	  if [ -z "$$net" ] || [ $$try -ge $(GRT_ECO_CLOCK_TRIES) ]; then \
	    echo "clock slew session $$try stopped, no further session"; exit 1; \
	  fi; \
	  echo "clock slew session $$try stopped with GRT-0183 on $$net"; \
	  skip="$$skip $$net"; try=`expr $$try + 1`; \
	done
	cp constraints/jabiru_gmp_scan_shift.sdc $(RESULTS)/7_1_shift.sdc
	$(ORFS) CORNERS=fast run RUN_SCRIPT=flow/grt_eco_shift.tcl RUN_LOG_NAME_STEM=5_1_grt_eco_shift
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.inputs $(STAMPS)/grt_eco.done
	LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.inputs $(STAMPS)/route.done
	$(ORFS) do-final do-gds
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
grt_eco: $(STAMPS)/grt_eco.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# Routed ECO on the routed database of FLOW_VARIANT, written as a variant of
# its own from which the final report and the GDS are made again. With
# ECO_ROUTE=1, a first session (flow/eco_retap.tcl) moves far leaf buffers
# of the client register tree to a near feeder and removes the hold buffers
# that the move leaves without purpose, and a second (flow/eco_route.tcl)
# routes again the nets that this changed and the nets listed for a routing
# repair (see ECO_ROUTE below for why it is off). The timing
# sessions that follow make threshold swaps only, against the merged
# constraints (flow/eco.tcl), then against the scan shift constraints
# (flow/eco_shift.tcl), then against each rate's own constraints for hold
# and slew (flow/eco_modes.tcl), so they change no wire and route nothing;
# each of them fails if it made any other change or a routed net lost its
# wires.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
# The ECO's stamps carry the ECO variant's name, so that a second ECO
# variant of one flow variant is not taken for the first.
ECO_RESULTS := $(WORK_HOME)/results/asap7/jabiru_gmp/$(ECO_VARIANT)
# The taps and routing sessions run only with ECO_ROUTE=1: on run r28 the
# routing session's detailed router wrote back the wires of every net, not
# only of the nets it routed, and the DRC deck then found 53 database
# shapes missing from the GDS and 53,245 V1.M2.EN.2 markers in its sampled
# windows, far from any changed net (the GDS writer joined 89 M2 paths
# with short end segments). Until the unchanged nets keep their own wires,
# the routed ECO is the threshold swaps alone, as in run r27.
ECO_ROUTE   ?= 0
ECO_INPUTS  := $(if $(filter 1,$(ECO_ROUTE)),flow/eco_retap.tcl flow/eco_route.tcl) flow/eco.tcl flow/eco_shift.tcl flow/eco_modes.tcl flow/eco_procs.tcl flow/eco_swaps.tcl \
               constraints/jabiru_gmp_scan_shift.sdc constraints/jabiru_gmp_rate_a.sdc \
               constraints/jabiru_gmp_rate_b.sdc constraints/jabiru_gmp_common.tcl \
               constraints/jabiru_gmp_ports.tcl

$(STAMPS)/$(ECO_VARIANT).inputs: FORCE
	$(call hash_inputs,$(ECO_INPUTS))

$(STAMPS)/$(ECO_VARIANT).done: $(STAMPS)/$(ECO_VARIANT).inputs $(STAMPS)/final.done
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	if [ "$(ECO_ROUTE)" = 1 ]; then \
	  for ext in odb sdc spef; do cp $(RESULTS)/6_final.$$ext $(ECO_RESULTS)/6_eco_pre.$$ext; done && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco_retap.tcl RUN_LOG_NAME_STEM=7_0_eco_retap && \
	  LD_PRELOAD=$(JEMALLOC) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=7_0_eco_route || exit 1; \
	else \
	  for ext in odb sdc spef; do cp $(RESULTS)/6_final.$$ext $(ECO_RESULTS)/6_eco_in.$$ext; done; \
	fi
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	cp constraints/jabiru_gmp_scan_shift.sdc $(ECO_RESULTS)/7_1_shift.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS=fast run RUN_SCRIPT=flow/eco_shift.tcl RUN_LOG_NAME_STEM=7_1_eco_shift
	for mode in rate_a rate_b; do \
	  cp constraints/jabiru_gmp_$$mode.sdc $(ECO_RESULTS)/7_mode.sdc && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_MODE=$$mode run RUN_SCRIPT=flow/eco_modes.tcl RUN_LOG_NAME_STEM=7_2_eco_$$mode || exit 1; \
	done
	cp $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/7_1_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds
	touch $@

eco: $(STAMPS)/$(ECO_VARIANT).done

# Floorplan and scan targets on the placed design
check_floorplan: place
	CHECK_DB=$(RESULTS)/3_place.odb openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl

image: place
	IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_PNG=$(REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 1 flow/layout_image.tcl

# Sign-off
SIGNOFF_CONFIG := signoff/jabiru_gmp.toml

signoff_rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

signoff_early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb -j $(NUM_CORES)

# The whole sign-off on the database after the ECO, and beside it the
# project's own checks on it, pinned to the cores that sign-off's ten jobs
# leave (the two together took 55 and 35 minutes one after the other in run
# r19). The targets check reads the static drop from sign-off's report, so
# it runs once sign-off has ended. Every step runs, and the target fails at
# the end if any of them failed. SIGNOFF_ARGS=--record writes runs/signoff.csv from the run, after a
# change that moves the main figures.
SIGNOFF_ARGS ?=
CHECK_CPUS   ?= 10-14
SIGNOFF_LOG  := $(WORK_HOME)/logs/signoff_$(ECO_VARIANT).log
signoff: eco
	mkdir -p $(dir $(SIGNOFF_LOG))
	status=0; \
	taskset -c $(FLOW_CPUS) signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & pid=$$!; \
	checks="taskset -c $(CHECK_CPUS) $(MAKE) --no-print-directory"; \
	$$checks check-scan FLOW_VARIANT=$(ECO_VARIANT) SCAN_NETLIST=$(ECO_RESULTS)/6_final.odb || status=1; \
	$$checks check-xprop || status=1; \
	$$checks check-shift-exceptions FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$$checks check-switch FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$$checks views check-views FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	wait $$pid || status=1; \
	cat $(SIGNOFF_LOG); \
	$$checks check-targets TARGETS_DATABASE=$(ECO_RESULTS)/6_final.odb || status=1; \
	exit $$status

# CI places a variant of its own without timing-driven or routability-driven
# global placement. Its checks (constraints, macros, supplies, floorplan and
# scan targets) need neither, and timing-driven placement alone took 32 to
# 35 minutes in runs r15 and r16. The floorplan check needs the legalised
# database, since global placement leaves cells inside the macro halos.
# The ingress register files stand in a block of eight with no rows between
# them, and on the mended RTL a buffer that repair_design put on a net across
# that block (at 92.5, 65.5 um) had the nearest rows about 26 um to the left
# and 34 um below, so detailed placement's default search of 500 sites and
# 100 rows (27 um each way) failed it (DPL-0036). CI's search reaches 60 um.
# The setting goes through the environment, since the flow's own make calls
# split a command-line value at its spaces.
CI_FLOW := FLOW_VARIANT=ci FLOW_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
CI_DPL  := -max_displacement 60
CI_DB   := $(WORK_HOME)/results/asap7/jabiru_gmp/ci/3_place.odb

ci_place:
	DETAIL_PLACEMENT_ARGS="$(CI_DPL)" $(MAKE) --no-print-directory place $(CI_FLOW)
ci_early:
	signoff run $(SIGNOFF_CONFIG) -D variant=ci --early $(CI_DB) -j $(NUM_CORES)
ci_floorplan:
	CHECK_DB=$(CI_DB) openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl

ci: signoff_rtl ci_place ci_early ci_floorplan

clean_flow:
	rm -rf $(WORK_HOME)/*/asap7/jabiru_gmp/$(FLOW_VARIANT) $(STAMPS)

FORCE:

-include flow/checks.mk

# Layout picture of the placed design, committed as doc/images/jabiru_gmp_placed.png
picture: place
	IMAGE_TXT=$(REPORTS)/3_place_cells.txt openroad -no_splash -exit -threads 1 -db $(RESULTS)/3_place.odb flow/layout_dump.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(REPORTS)/3_place_cells.txt doc/images/jabiru_gmp_placed.png

# Routed layout picture from the final report's routing view, committed as
# doc/images/jabiru_gmp_routed.png (white crosses are the router's markers)
picture-routed: final
	convert $(REPORTS)/final_routing.webp.png -resize 480x480 -colors 64 doc/images/jabiru_gmp_routed.png

# The same picture from the final report after the routed ECO
picture-routed-eco: eco
	convert $(WORK_HOME)/reports/asap7/jabiru_gmp/$(ECO_VARIANT)/final_routing.webp.png -resize 480x480 -colors 64 doc/images/jabiru_gmp_routed.png

-include flow/views.mk
