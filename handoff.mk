# Hand-off views of the routed block for chip integration

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW ?= build/flow/results
VIEWS ?= build/views
NUM_CORES ?= 4

VIEWS_WORK := $(VIEWS)/work
SPEF_VIEWS := nprach_top.spef nprach_top_slow.spef nprach_top_fast.spef
VIEW_FILES := nprach_top.gds nprach_top.lef nprach_top.v nprach_top.pg.v $(SPEF_VIEWS) \
  nprach_top_slow.lib nprach_top_typ.lib nprach_top_fast.lib nprach_top_func.sdc nprach_top_shift.sdc
LAYOUT_VIEWS := $(addprefix $(VIEWS)/,nprach_top.lef nprach_top.v nprach_top.pg.v $(SPEF_VIEWS))
VIEWS_STA = PROJECT_DIR=$(CURDIR) VIEWS_IN=$(abspath $(FLOW)) VIEWS_OUT=$(abspath $(VIEWS)) \
  nice openroad -no_init -no_splash -threads $(NUM_CORES) -exit
CHECK_STA = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: views views-check views-check-bad

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@for file in $(VIEW_FILES); do printf "%-22s %12s bytes\n" $$file $$(stat -c %s $(VIEWS)/$$file); done

# Abstract, netlists and parasitics
$(LAYOUT_VIEWS) &: $(FLOW)/6_final.odb flow/views_layout.tcl flow/views.tcl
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
    flow/views_timing.tcl flow/views.tcl
	start=$$SECONDS; \
	VIEWS_CORNER=$* VIEWS_SDC=$(abspath $(VIEWS_WORK)/nprach_func_views.sdc) \
	  $(VIEWS_STA) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/$*.log || { rm -f $@; exit 1; }; \
	echo "views: $* timing model $$(( SECONDS - start )) s"

$(VIEWS)/nprach_top.gds: $(FLOW)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/nprach_top_%.sdc: constraints/nprach_%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# Ports and pin edges of the abstract and the slow model
views-check: $(addprefix $(VIEWS)/,nprach_top.lef nprach_top_slow.lib nprach_top.v)
	mkdir -p $(VIEWS_WORK)
	CHECK_LEF=$(VIEWS)/nprach_top.lef CHECK_LIB=$(VIEWS)/nprach_top_slow.lib CHECK_NETLIST=$(VIEWS)/nprach_top.v \
	  $(CHECK_STA) flow/views_check.tcl 2>&1 | tee $(VIEWS_WORK)/check.log

# tests/cases/views_bad.tcl moves report_valid to the west edge and drops
# cfg_ack, on a copy of the abstract. Both must be reported.
views-check-bad: $(addprefix $(VIEWS)/,nprach_top.lef nprach_top_slow.lib nprach_top.v)
	mkdir -p $(VIEWS_WORK)/bad
	BAD_IN=$(VIEWS)/nprach_top.lef BAD_OUT=$(VIEWS_WORK)/bad/nprach_top.lef \
	  openroad -no_init -no_splash -exit tests/cases/views_bad.tcl
	if CHECK_LEF=$(VIEWS_WORK)/bad/nprach_top.lef CHECK_LIB=$(VIEWS)/nprach_top_slow.lib \
	    CHECK_NETLIST=$(VIEWS)/nprach_top.v $(CHECK_STA) flow/views_check.tcl > $(VIEWS_WORK)/bad/check.log 2>&1; then \
	  echo "views-check-bad: the check passed a spoiled abstract"; exit 1; \
	fi
	grep "FAIL report_valid is on edge 'west' in the LEF, expected north" $(VIEWS_WORK)/bad/check.log
	grep "FAIL cfg_ack is missing from the LEF" $(VIEWS_WORK)/bad/check.log
