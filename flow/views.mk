# Hand-off views of a routed variant, from its 6_final results

VIEWS          := build/views/$(FLOW_VARIANT)
VIEWS_DATABASE := $(RESULTS)/6_final.odb
VIEWS_CPUS     ?= 10-14
VIEWS_THREADS  ?= 4
VIEWS_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Every session appends its wall time and peak memory to logs/times.txt
VIEWS_OPENROAD = /usr/bin/time -a -o $(VIEWS)/logs/times.txt -f "$(notdir $@) %e s %M KB" \
	taskset -c $(VIEWS_CPUS) openroad -no_splash -exit -threads $(VIEWS_THREADS)

# Cell libraries of one corner (SS or FF), in the flow's three threshold flavours
views_liberty = $(foreach vt,LVT RVT SLVT, \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(VIEWS_LIB_DIR)/fakeregfile_128x64.lib $(VIEWS_LIB_DIR)/fakeregfile_32x46.lib

# Extraction corners as name:model. The kit's rule file holds a single model
# (DensityModel 0) for its one interconnect stack, so one SPEF serves the SS
# and FF timing corners alike. The build stops if the file gains a model
# that is not listed here.
VIEWS_RC_CORNERS ?= nominal:0
VIEWS_RC_MODELS  := $(shell sed -n 's/^DensityModel \([0-9]*\).*/\1/p' $(VIEWS_RC_RULES))
VIEWS_SPEF       := $(foreach corner,$(VIEWS_RC_CORNERS),$(VIEWS)/jabiru_gmp_$(firstword $(subst :, ,$(corner))).spef)
VIEWS_TIMING_SPEF = $(firstword $(VIEWS_SPEF))

VIEWS_MODES    := rate_a rate_b scan_shift
VIEWS_MODELS   := rate_a_ss rate_a_ff rate_b_ss rate_b_ff scan_shift_ss
VIEWS_LAYOUT   := $(VIEWS)/jabiru_gmp.v $(VIEWS)/jabiru_gmp_supplies.v $(VIEWS)/jabiru_gmp.lef
VIEWS_ALL      := $(VIEWS)/jabiru_gmp.gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) \
                  $(VIEWS_MODES:%=$(VIEWS)/jabiru_gmp_%.sdc) $(VIEWS_MODELS:%=$(VIEWS)/jabiru_gmp_%.lib)
VIEWS_SDC_INPUTS := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: views check-views
views: $(VIEWS_ALL)
	@cat $(VIEWS)/logs/times.txt

$(VIEWS)/logs:
	mkdir -p $@

$(VIEWS)/jabiru_gmp.gds: $(RESULTS)/6_final.gds | $(VIEWS)/logs
	cp $< $@

$(VIEWS_LAYOUT) &: $(VIEWS_DATABASE) flow/views_layout.tcl flow/outline.tcl | $(VIEWS)/logs
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS) \
	  $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS)/logs/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/logs/layout.log; exit 1; }

$(VIEWS)/jabiru_gmp_%.spef: $(VIEWS_DATABASE) flow/views_spef.tcl | $(VIEWS)/logs
	@if [ "$(sort $(VIEWS_RC_MODELS))" != "$(sort $(foreach corner,$(VIEWS_RC_CORNERS),$(lastword $(subst :, ,$(corner)))))" ]; then \
	  echo "$(VIEWS_RC_RULES) holds models $(VIEWS_RC_MODELS), VIEWS_RC_CORNERS lists $(VIEWS_RC_CORNERS)"; exit 1; fi
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_OUTPUT=$@ \
	  VIEWS_RC_CORNER=$* VIEWS_RC_MODEL=$(lastword $(subst :, ,$(filter $*:%,$(VIEWS_RC_CORNERS)))) \
	  $(VIEWS_OPENROAD) flow/views_spef.tcl > $(VIEWS)/logs/spef_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/logs/spef_$*.log; exit 1; }

$(VIEWS)/jabiru_gmp_%.sdc: $(VIEWS_DATABASE) $(VIEWS_TIMING_SPEF) $(VIEWS_SDC_INPUTS) flow/views_sdc.tcl | $(VIEWS)/logs
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$(VIEWS_TIMING_SPEF) VIEWS_MODE_FILE=constraints/jabiru_gmp_$*.sdc VIEWS_OUTPUT=$@ \
	  VIEWS_SLOW_LIBERTY="$(call views_liberty,SS)" VIEWS_FAST_LIBERTY="$(call views_liberty,FF)" \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS)/logs/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/logs/sdc_$*.log; exit 1; }

# One session for each model, with that corner's libraries alone
$(VIEWS)/jabiru_gmp_%.lib: $(VIEWS_DATABASE) $(VIEWS_TIMING_SPEF) $(VIEWS_SDC_INPUTS) flow/views_liberty.tcl | $(VIEWS)/logs
	VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_SPEF=$(VIEWS_TIMING_SPEF) VIEWS_OUTPUT=$@ \
	  VIEWS_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) VIEWS_LIBRARY=jabiru_gmp_$* \
	  VIEWS_LIBERTY="$(call views_liberty,$(if $(filter %_ss,$*),SS,FF))" \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS)/logs/liberty_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/logs/liberty_$*.log; exit 1; }

check-views:
	FLOW_HOME=$(FLOW_HOME) VIEWS_CPUS=$(VIEWS_CPUS) \
	  VIEWS_RC_CORNERS="$(foreach corner,$(VIEWS_RC_CORNERS),$(firstword $(subst :, ,$(corner))))" \
	  scripts/check_views.sh $(VIEWS)
