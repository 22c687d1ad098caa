# Mammoth-NPRACH build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Thread counts are pinned so that runs repeat exactly
NUM_CORES ?= 4
LANES ?= 1
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

FLOW := build/flow/results
ORFS_WORK := $(CURDIR)/build/flow/orfs
SYNTH_ODB := $(ORFS_WORK)/results/ihp-sg13g2/nprach/base/1_synth.odb
OPENROAD := nice openroad -no_init -no_splash -threads $(NUM_CORES) -exit
CHECK := openroad -no_init -no_splash -python scripts/check_floorplan.py flow/settings.tcl

export PROJECT_DIR := $(CURDIR)
export FLOW_OUT := $(CURDIR)/$(FLOW)
export SYNTH_ODB

SYNTH_INPUTS := flow/config.mk flow/synth_clean.tcl constraints/nprach_func.sdc $(VERILOG_FILES)
FLOORPLAN_INPUTS := $(SYNTH_ODB) flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl
GLOBAL_PLACE_INPUTS := $(FLOW)/2_floorplan.odb flow/global_place.tcl flow/sram_capture.tcl flow/scan_stitch.tcl flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl constraints/nprach_func.sdc
PLACE_INPUTS := $(FLOW)/3_global_place.odb flow/place.tcl flow/place_report.tcl flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl \
  constraints/nprach_func.sdc
CTS_INPUTS := $(FLOW)/3_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/cts_report.tcl flow/shift_repair.tcl flow/corners.tcl \
  flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl constraints/nprach_func.sdc constraints/nprach_shift.sdc
GLOBAL_ROUTE_INPUTS := $(FLOW)/4_cts.odb flow/global_route.tcl flow/closure_report.tcl flow/closure_margin.tcl flow/corners.tcl flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl \
  constraints/nprach_func.sdc
ROUTE_INPUTS := $(FLOW)/5_1_grt.odb flow/route.tcl flow/closure_margin.tcl flow/corners.tcl flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl \
  constraints/nprach_func.sdc
ECO_INPUTS := $(FLOW)/5_2_route.odb flow/eco.tcl flow/closure_report.tcl flow/eco_patch.tcl flow/eco_round.tcl flow/eco_shift.tcl flow/parasitics.tcl \
  flow/extract.tcl flow/corners.tcl flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl constraints/nprach_func.sdc constraints/nprach_shift.sdc
FINAL_INPUTS := $(FLOW)/5_3_eco.odb flow/final.tcl flow/parasitics.tcl flow/extract.tcl flow/corners.tcl flow/settings.tcl flow/views.tcl flow/estimate_rc.tcl \
  constraints/nprach_func.sdc

# GDS from the final DEF, with the kit's layer map and every cell's and
# SRAM's layout. The LEF paths in the layer file count from the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(m).gds)
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# A stage runs again only when the hash of its inputs and settings differs
# from the one stored with its last good result, whatever the file dates say.
# $(1) stage, $(2) inputs, $(3) result, $(4) command
define stage
	@mkdir -p $(FLOW)
	@hash=$$( { cat $(2); echo "$(LANES) $(NUM_CORES) $(VERILOG_FILES)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW)/$(1).hash; \
	  start=$$(date +%s); \
	  ( $(4) ) 2>&1 | tee $(FLOW)/$(1).log || exit 1; \
	  echo "$$hash" > $(FLOW)/$(1).hash; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW)/$(1).time; \
	fi
endef

.PHONY: synth floorplan global_place place cts global_route route eco final ci-flow check-floorplan check-floorplan-bad clean

# Yosys maps the RTL, flow/synth_clean.tcl removes the adder nets' dead
# logic from its netlist, and ORFS then loads the result into 1_synth.odb.
ORFS_MAKE := nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
  LANES=$(LANES) VERILOG_FILES="$(VERILOG_FILES)"
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/nprach/base

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_ODB),\
	  rm -rf $(ORFS_WORK) && $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v && \
	  mv $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys_mapped.v && \
	  NETLIST_IN=$(ORFS_RESULTS)/1_2_yosys_mapped.v NETLIST_OUT=$(ORFS_RESULTS)/1_2_yosys.v \
	    NETLIST_REPORT=$(FLOW)/1_synth_clean.rpt nice yosys -q -c flow/synth_clean.tcl && \
	  $(ORFS_MAKE) synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/1_synth.v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

global_place: floorplan
	$(call stage,global_place,$(GLOBAL_PLACE_INPUTS),$(FLOW)/3_global_place.odb,$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call stage,place,$(PLACE_INPUTS),$(FLOW)/3_place.odb,$(OPENROAD) flow/place.tcl)
	$(CHECK) $(FLOW)/2_floorplan.odb $(FLOW)/3_global_place.odb $(FLOW)/3_place.odb $(FLOW)/3_place.floorplan.rpt

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW)/4_cts.odb,$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/shift_repair.tcl)

global_route: cts
	$(call stage,global_route,$(GLOBAL_ROUTE_INPUTS),$(FLOW)/5_1_grt.odb,$(OPENROAD) flow/global_route.tcl)

# Detailed routing runs on eight threads, one run at a time.
route: global_route
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW)/5_2_route.odb,$(OPENROAD) flow/route.tcl)

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(FLOW)/5_3_eco.odb,$(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_shift.tcl)

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(FLOW)/6_final.gds,\
	  $(OPENROAD) flow/final.tcl && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FLOW)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  klayout -zz -rd design_name=nprach_top -rd in_def=$(FLOW)/6_final.def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file= -rd out_file=$(FLOW)/6_final.gds -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

# CI: synthesis through global placement, with both modes' constraints read
# on the stitched database. A constraint that matches nothing only warns in
# OpenSTA, so its message fails the target here.
ci-flow: global_place
	for mode in func shift; do \
	  CHECK_DB=$(FLOW)/3_global_place.odb CHECK_SDC=constraints/nprach_$$mode.sdc \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_constraints.tcl \
	    2>&1 | tee $(FLOW)/constraints_$$mode.log || exit 1; \
	  if grep -E "STA-[0-9]+\].*(not found|no valid objects)" $(FLOW)/constraints_$$mode.log; then \
	    echo "ci-flow: a constraint of mode $$mode matches nothing"; exit 1; \
	  fi; \
	done
	$(CHECK) $(FLOW)/2_floorplan.odb $(FLOW)/3_global_place.odb $(FLOW)/3_global_place.odb $(FLOW)/3_global_place.floorplan.rpt

# The floorplan check must fail on tests/cases/floorplan_bad.tcl, a copy of
# the placed database with a mirrored SRAM, a pin on the wrong edge, a thin
# halo, a far request register and an access register at the west edge.
# This target passes only when the check reports that failure.
check-floorplan-bad: place
	mkdir -p $(FLOW)/bad
	BAD_IN=$(FLOW)/3_place.odb BAD_OUT=$(FLOW)/bad/3_place.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl
	if $(CHECK) $(FLOW)/2_floorplan.odb $(FLOW)/3_global_place.odb $(FLOW)/bad/3_place.odb $(FLOW)/bad/floorplan.rpt; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	grep -c FAIL $(FLOW)/bad/floorplan.rpt
	grep "FAIL .* register access, read data and acknowledge registers lie within" $(FLOW)/bad/floorplan.rpt

clean:
	rm -rf build/flow

include verify.mk
include handoff.mk
include power.mk
