# Hand-off views of the routed block for chip integration

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW ?= build/flow/results
VIEWS ?= build/views
NUM_CORES ?= 4
PYTHON ?= python3

VIEWS_WORK := $(VIEWS)/work
SPEF_VIEWS := nprach_top.spef nprach_top_slow.spef nprach_top_fast.spef
VIEW_FILES := nprach_top.gds nprach_top.lef nprach_top.v nprach_top.pg.v $(SPEF_VIEWS) \
  nprach_top_slow.lib nprach_top_typ.lib nprach_top_fast.lib nprach_top_func.sdc nprach_top_shift.sdc
LAYOUT_VIEWS := $(addprefix $(VIEWS)/,nprach_top.lef nprach_top.v nprach_top.pg.v $(SPEF_VIEWS))
VIEWS_STA = PROJECT_DIR=$(CURDIR) VIEWS_IN=$(abspath $(FLOW)) VIEWS_OUT=$(abspath $(VIEWS)) \
  nice openroad -no_init -no_splash -threads $(NUM_CORES) -exit
CHECK_STA = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: views views-check views-check-bad views-ports views-ports-bad views-abstract views-abstract-bad views-sdc-check views-sdc-check-bad \
  views-model-check views-model-check-bad

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@for file in $(VIEW_FILES); do printf "%-22s %12s bytes\n" $$file $$(stat -c %s $(VIEWS)/$$file); done

# Abstract, netlists and parasitics
$(LAYOUT_VIEWS) &: $(FLOW)/6_final.odb flow/views_layout.tcl flow/views.tcl flow/estimate_rc.tcl \
    scripts/abstract_obstruction.py scripts/lef_geometry.py
	mkdir -p $(VIEWS_WORK)
	start=$$SECONDS; \
	$(VIEWS_STA) flow/views_layout.tcl 2>&1 | tee $(VIEWS_WORK)/layout.log || { rm -f $(LAYOUT_VIEWS); exit 1; }; \
	echo "views: layout $$(( SECONDS - start )) s"

# Timing models
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the models are written from a copy of the functional constraints
# without set_driving_cell.
$(VIEWS_WORK)/nprach_func_views.sdc: constraints/nprach_func.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@

$(VIEWS)/nprach_top_%.lib: $(FLOW)/6_final.odb $(LAYOUT_VIEWS) $(VIEWS_WORK)/nprach_func_views.sdc \
    flow/views_timing.tcl flow/views.tcl flow/estimate_rc.tcl
	start=$$SECONDS; \
	VIEWS_CORNER=$* VIEWS_SDC=$(abspath $(VIEWS_WORK)/nprach_func_views.sdc) \
	  $(VIEWS_STA) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/$*.log || { rm -f $@; exit 1; }; \
	echo "views: $* timing model $$(( SECONDS - start )) s"

$(VIEWS)/nprach_top.gds: $(FLOW)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Constraints
# The constraints compute the port references with sign-off's script, which
# an integrator does not have, so the hand-off SDC is written out as plain
# commands with each reference register named.
$(VIEWS)/nprach_top_%.sdc: constraints/nprach_%.sdc $(FLOW)/6_final.odb $(LAYOUT_VIEWS) \
    flow/views_sdc.tcl flow/views.tcl flow/estimate_rc.tcl flow/corners.tcl
	mkdir -p $(VIEWS_WORK)
	start=$$SECONDS; \
	VIEWS_MODE=$* $(VIEWS_STA) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/sdc_$*.log || { rm -f $@; exit 1; }; \
	echo "views: $* constraints $$(( SECONDS - start )) s"

# Every check runs even when an earlier one fails
views-check:
	status=0; \
	for check in views-ports views-abstract views-sdc-check views-model-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

views-check-bad:
	status=0; \
	for check in views-ports-bad views-abstract-bad views-sdc-check-bad views-model-check-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Ports and pin edges of the abstract and the slow model
views-ports: $(addprefix $(VIEWS)/,nprach_top.lef nprach_top_slow.lib nprach_top.v)
	mkdir -p $(VIEWS_WORK)
	CHECK_LEF=$(VIEWS)/nprach_top.lef CHECK_LIB=$(VIEWS)/nprach_top_slow.lib CHECK_NETLIST=$(VIEWS)/nprach_top.v \
	  $(CHECK_STA) flow/views_check.tcl 2>&1 | tee $(VIEWS_WORK)/check.log

# tests/cases/views_bad.tcl moves report_valid to the west edge and drops
# cfg_ack, on a copy of the abstract. Both must be reported.
views-ports-bad: $(addprefix $(VIEWS)/,nprach_top.lef nprach_top_slow.lib nprach_top.v)
	mkdir -p $(VIEWS_WORK)/bad
	BAD_IN=$(VIEWS)/nprach_top.lef BAD_OUT=$(VIEWS_WORK)/bad/nprach_top.lef \
	  openroad -no_init -no_splash -exit tests/cases/views_bad.tcl
	if CHECK_LEF=$(VIEWS_WORK)/bad/nprach_top.lef CHECK_LIB=$(VIEWS)/nprach_top_slow.lib \
	    CHECK_NETLIST=$(VIEWS)/nprach_top.v $(CHECK_STA) flow/views_check.tcl > $(VIEWS_WORK)/bad/check.log 2>&1; then \
	  echo "views-check-bad: the check passed a spoiled abstract"; exit 1; \
	fi
	grep "FAIL report_valid is on edge 'west' in the LEF, expected north" $(VIEWS_WORK)/bad/check.log
	grep "FAIL cfg_ack is missing from the LEF" $(VIEWS_WORK)/bad/check.log

# Obstruction and symmetry of the abstract
# The block routes on Metal1 to Metal5 and has its supply straps and pins on
# TopMetal1. No other layer may be blocked.
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
BLOCK_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

views-abstract: $(VIEWS)/nprach_top.lef scripts/abstract_check.py scripts/lef_geometry.py
	mkdir -p $(VIEWS_WORK)
	$(PYTHON) scripts/abstract_check.py $(TECH_LEF) $< $(BLOCK_LAYERS) 2>&1 | tee $(VIEWS_WORK)/abstract.log

# tests/cases/abstract_bad.py gives a copy of the abstract release 1.0's
# obstruction, over the pins and 7.5 um short of the east edge, and drops
# SYMMETRY. The open strip, the covered pins and the symmetry must be reported.
views-abstract-bad: $(VIEWS)/nprach_top.lef scripts/abstract_check.py scripts/lef_geometry.py
	mkdir -p $(VIEWS_WORK)/bad
	$(PYTHON) tests/cases/abstract_bad.py $< $(VIEWS_WORK)/bad/nprach_top_1.0.lef
	if $(PYTHON) scripts/abstract_check.py $(TECH_LEF) $(VIEWS_WORK)/bad/nprach_top_1.0.lef $(BLOCK_LAYERS) \
	    > $(VIEWS_WORK)/bad/abstract.log 2>&1; then \
	  echo "views-abstract-bad: the check passed a spoiled abstract"; exit 1; \
	fi
	grep "FAIL no SYMMETRY" $(VIEWS_WORK)/bad/abstract.log
	test $$(grep -c "um2 of the outline neither blocked nor near a pin, within x = 3520.5 to 3528 um" \
	  $(VIEWS_WORK)/bad/abstract.log) = 6
	grep "FAIL Metal3: 105 pins overlap the obstruction" $(VIEWS_WORK)/bad/abstract.log
	grep "FAIL TopMetal1: 2 pins overlap the obstruction (VDD, VSS)" $(VIEWS_WORK)/bad/abstract.log

# Hand-off SDC
# Both modes are timed at the slow and fast corners from the hand-off set
# alone, in a fresh OpenSTA session, and from the database as the final
# stage times it. The worst setup and hold slacks, overall and at each port
# group, must agree within 2% of the clock's period or 5 ps.
SDC_CHECK := $(VIEWS_WORK)/sdc_check
MODES := func shift
HANDOFF_SET := $(addprefix $(VIEWS)/,nprach_top.v nprach_top_slow.spef nprach_top_fast.spef)

$(SDC_CHECK)/flow_%.tsv: $(FLOW)/6_final.odb $(FLOW)/6_final.slow.spef $(FLOW)/6_final.fast.spef constraints/nprach_%.sdc \
    flow/views_sdc_check.tcl flow/views.tcl flow/estimate_rc.tcl flow/corners.tcl
	mkdir -p $(SDC_CHECK)
	rm -f $@
	CHECK_ROLE=flow CHECK_MODE=$* CHECK_FLOW=$(FLOW) CHECK_FIGURES=$@ PROJECT_DIR=$(CURDIR) \
	  $(CHECK_STA) flow/views_sdc_check.tcl > $(SDC_CHECK)/flow_$*.log 2>&1 || { tail $(SDC_CHECK)/flow_$*.log; rm -f $@; exit 1; }

# The hand-off session must read without a warning
$(SDC_CHECK)/handoff_%.tsv: $(VIEWS)/nprach_top_%.sdc $(HANDOFF_SET) flow/views_sdc_check.tcl scripts/layout_timing.tcl
	mkdir -p $(SDC_CHECK)
	rm -f $@
	! grep -n -E "/opt/signoff|at_mean_arrival|mean_clock_arrival" $<
	CHECK_ROLE=handoff CHECK_MODE=$* CHECK_VIEWS=$(VIEWS) CHECK_SDC=$< CHECK_FIGURES=$@ PROJECT_DIR=$(CURDIR) \
	  $(HANDOFF_STA) flow/views_sdc_check.tcl > $(SDC_CHECK)/handoff_$*.log 2>&1 || { tail $(SDC_CHECK)/handoff_$*.log; rm -f $@; exit 1; }
	if grep -E "Warning|Error" $(SDC_CHECK)/handoff_$*.log; then rm -f $@; exit 1; fi

views-sdc-check: $(foreach mode,$(MODES),$(SDC_CHECK)/handoff_$(mode).tsv $(SDC_CHECK)/flow_$(mode).tsv)
	{ status=0; \
	  for mode in $(MODES); do \
	    $(PYTHON) scripts/views_compare.py "Hand-off SDC against the final stage, $$mode mode" \
	      hand-off $(SDC_CHECK)/handoff_$$mode.tsv flow $(SDC_CHECK)/flow_$$mode.tsv || status=1; \
	  done; \
	  exit $$status; } 2>&1 | tee $(SDC_CHECK)/compare.log

# tests/cases/handoff_sdc_bad.sed gives the tone inputs 0.5 ns more input
# delay in a copy of the functional hand-off SDC. The tone group must fail.
views-sdc-check-bad: $(VIEWS)/nprach_top_func.sdc $(HANDOFF_SET) $(SDC_CHECK)/flow_func.tsv
	mkdir -p $(SDC_CHECK)/bad
	sed -f tests/cases/handoff_sdc_bad.sed $< > $(SDC_CHECK)/bad/nprach_top_func.sdc
	test $$(diff $< $(SDC_CHECK)/bad/nprach_top_func.sdc | grep -c "^<") = 1
	CHECK_ROLE=handoff CHECK_MODE=func CHECK_VIEWS=$(VIEWS) CHECK_SDC=$(SDC_CHECK)/bad/nprach_top_func.sdc \
	  CHECK_FIGURES=$(SDC_CHECK)/bad/handoff_func.tsv PROJECT_DIR=$(CURDIR) \
	  $(HANDOFF_STA) flow/views_sdc_check.tcl > $(SDC_CHECK)/bad/handoff_func.log 2>&1
	if $(PYTHON) scripts/views_compare.py "Spoiled hand-off SDC, func mode" hand-off $(SDC_CHECK)/bad/handoff_func.tsv \
	    flow $(SDC_CHECK)/flow_func.tsv > $(SDC_CHECK)/bad/compare.log; then \
	  echo "views-sdc-check-bad: the check passed a spoiled SDC"; exit 1; \
	fi
	grep "^FAIL func slow tone setup: hand-off" $(SDC_CHECK)/bad/compare.log
	grep "^FAIL func fast tone setup: hand-off" $(SDC_CHECK)/bad/compare.log

# Timing models
# Every port of the abstract must be in each model with its direction,
# capacitance and the arcs of its clock, and the arcs of the tone, report
# and register ports must agree with the routed block's own timing at the
# model's corner within 2% of the clock's period or 5 ps. write_timing_model
# sets the derates aside, so the block is timed without them here. The
# derated figures are printed beside them and are not judged.
MODEL_CHECK := $(VIEWS_WORK)/model_check
MODELS := $(foreach corner,slow typ fast,$(corner)=$(VIEWS)/nprach_top_$(corner).lib)
MODEL_FIGURES := $(MODEL_CHECK)/design.tsv $(MODEL_CHECK)/derated.tsv

$(MODEL_FIGURES) &: $(FLOW)/6_final.odb $(addprefix $(FLOW)/6_final.,slow.spef spef fast.spef) constraints/nprach_func.sdc \
    flow/views_model_arcs.tcl flow/views.tcl flow/estimate_rc.tcl scripts/layout_timing.tcl
	mkdir -p $(MODEL_CHECK)
	rm -f $(MODEL_FIGURES)
	CHECK_FLOW=$(FLOW) CHECK_FIGURES=$(MODEL_CHECK)/design.tsv CHECK_DERATED=$(MODEL_CHECK)/derated.tsv \
	  PROJECT_DIR=$(CURDIR) $(CHECK_STA) flow/views_model_arcs.tcl > $(MODEL_CHECK)/design.log 2>&1 || \
	  { tail $(MODEL_CHECK)/design.log; rm -f $(MODEL_FIGURES); exit 1; }

views-model-check: $(MODEL_FIGURES) $(VIEWS)/nprach_top.lef $(foreach corner,slow typ fast,$(VIEWS)/nprach_top_$(corner).lib) \
    scripts/views_model_check.py scripts/views_compare.py
	$(PYTHON) scripts/views_model_check.py $(VIEWS)/nprach_top.lef constraints/nprach_func.sdc $(MODEL_FIGURES) \
	  $(MODELS) 2>&1 | tee $(MODEL_CHECK)/check.log

# tests/cases/views_model_bad.py copies the slow model with one tone setup
# arc 0.3 ns too small, cfg_ack's arc on clk and no scan_en. All three must
# be reported.
views-model-check-bad: $(MODEL_FIGURES) $(VIEWS)/nprach_top.lef $(VIEWS)/nprach_top_slow.lib
	mkdir -p $(MODEL_CHECK)/bad
	$(PYTHON) tests/cases/views_model_bad.py $(VIEWS)/nprach_top_slow.lib $(MODEL_CHECK)/bad/nprach_top_slow.lib
	if $(PYTHON) scripts/views_model_check.py $(VIEWS)/nprach_top.lef constraints/nprach_func.sdc $(MODEL_FIGURES) \
	    slow=$(MODEL_CHECK)/bad/nprach_top_slow.lib > $(MODEL_CHECK)/bad/check.log 2>&1; then \
	  echo "views-model-check-bad: the check passed a spoiled model"; exit 1; \
	fi
	grep "^FAIL slow setup tone_data\[3\] rise: model" $(MODEL_CHECK)/bad/check.log
	grep "FAIL slow: cfg_ack has arcs \[('rising_edge', 'clk')\]" $(MODEL_CHECK)/bad/check.log
	grep "FAIL slow: scan_en is missing" $(MODEL_CHECK)/bad/check.log
