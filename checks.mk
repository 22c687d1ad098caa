# Own checks of what sign-off does not measure, each with a spoiled input that it must reject

CHECKS := build/checks

# The newest database with the chains; the targets below never build it
NEWEST_DB = $(firstword $(wildcard $(FLOW)/6_final.odb) $(FLOW)/3_place.odb)
SCAN_DB ?= $(NEWEST_DB)
PHASE_DB ?= $(NEWEST_DB)
CLOCK_DB ?= $(NEWEST_DB)
TM2_GDS ?= $(FLOW)/6_final.gds
spef = $(CHECKS)/spef/$(basename $(notdir $(1))).spef
OWN_STA = PROJECT_DIR=$(CURDIR) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: checks checks-bad scan-sim scan-sim-bad four-state four-state-bad phase-loop phase-loop-bad \
  clock-slew clock-slew-bad clock-report clock-report-bad topmetal2 topmetal2-bad mutant-proofs mutant-proofs-bad \
  closure-margin-bad kit-liberty

checks: scan-sim four-state phase-loop clock-slew clock-report topmetal2 mutant-proofs

checks-bad: scan-sim-bad four-state-bad phase-loop-bad clock-slew-bad clock-report-bad topmetal2-bad mutant-proofs-bad \
  closure-margin-bad

# Scan shift
scan-sim:
	scripts/scan_sim.sh $(SCAN_DB) $(CHECKS)/scan

# tests/cases/scan_shift_bad.tcl ties one scan enable of chain 2 low and
# clocks one flop of chain 7 from clk. Both chains must be reported wrong.
scan-sim-bad:
	mkdir -p $(CHECKS)/scan_bad
	BAD_IN=$(SCAN_DB) BAD_OUT=$(CHECKS)/scan_bad/spoiled.odb \
	  openroad -no_init -no_splash -exit tests/cases/scan_shift_bad.tcl
	if scripts/scan_sim.sh $(CHECKS)/scan_bad/spoiled.odb $(CHECKS)/scan_bad; then \
	  echo "scan-sim-bad: the simulation passed spoiled chains"; exit 1; \
	fi
	grep -E "^chain 2: .*, [1-9][0-9]* wrong" $(CHECKS)/scan_bad/sim.log
	grep -E "^chain 7: .*, [1-9][0-9]* wrong" $(CHECKS)/scan_bad/sim.log

# Four-state start
four-state:
	scripts/four_state.sh . $(CHECKS)/four_state

# tests/cases/four_state_bad.patch feeds cfg_ack from a register without
# reset, on a copy of the RTL
four-state-bad:
	rm -rf $(CHECKS)/four_state_bad
	mkdir -p $(CHECKS)/four_state_bad/source
	cp -r rtl $(CHECKS)/four_state_bad/source/
	patch -p1 -d $(CHECKS)/four_state_bad/source < tests/cases/four_state_bad.patch
	if scripts/four_state.sh $(CHECKS)/four_state_bad/source $(CHECKS)/four_state_bad; then \
	  echo "four-state-bad: an X on cfg_ack passed"; exit 1; \
	fi
	grep -E "cfg_ack x" $(CHECKS)/four_state_bad/sim.log | head -3

# Phase-generator loop
phase-loop:
	mkdir -p $(CHECKS)/phase_loop $(CHECKS)/spef
	CHECK_DB=$(PHASE_DB) CHECK_SDC=constraints/nprach_func.sdc CHECK_SPEF=$(call spef,$(PHASE_DB)) \
	  $(OWN_STA) scripts/phase_loop.tcl 2>&1 | tee $(CHECKS)/phase_loop/phase_loop.log

# tests/cases/phase_loop_bad.sdc sets a setup uncertainty of a whole clk period
phase-loop-bad:
	mkdir -p $(CHECKS)/phase_loop_bad $(CHECKS)/spef
	if CHECK_DB=$(PHASE_DB) CHECK_SDC=tests/cases/phase_loop_bad.sdc CHECK_SPEF=$(call spef,$(PHASE_DB)) \
	    $(OWN_STA) scripts/phase_loop.tcl > $(CHECKS)/phase_loop_bad/phase_loop.log 2>&1; then \
	  echo "phase-loop-bad: a loop with negative slack passed"; exit 1; \
	fi
	grep -E "^lane 0 slack -" $(CHECKS)/phase_loop_bad/phase_loop.log

# Clock-path slew
clock-slew:
	scripts/clock_slew.sh $(CLOCK_DB) $(call spef,$(CLOCK_DB)) $(CHECKS)/clock_slew constraints/*.sdc

# tests/cases/clock_slew_bad.sdc limits clk to 20 ps on the clock path
clock-slew-bad:
	if scripts/clock_slew.sh $(CLOCK_DB) $(call spef,$(CLOCK_DB)) $(CHECKS)/clock_slew_bad \
	    tests/cases/clock_slew_bad.sdc > $(CHECKS)/clock_slew_bad.log 2>&1; then \
	  echo "clock-slew-bad: a clock over its slew limit passed"; exit 1; \
	fi
	grep -E "^clock_slew: .*, [1-9][0-9]* over" $(CHECKS)/clock_slew_bad.log

# Clock insertion delay and skew
# Nominal figures at the slow and fast corners for the chip's own clock
# tree, from the final layout with the same extraction as the other checks.
clock-report:
	mkdir -p $(CHECKS)/clock_report $(CHECKS)/spef
	for corner in slow fast; do \
	  CHECK_DB=$(CLOCK_DB) CHECK_SDC=constraints/nprach_func.sdc CHECK_CORNER=$$corner CHECK_SPEF=$(call spef,$(CLOCK_DB)) \
	    $(OWN_STA) scripts/clock_report.tcl > $(CHECKS)/clock_report/$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E "^clock_report:|^Error" $(CHECKS)/clock_report/$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# tests/cases/clock_report_bad.sdc holds cfg_clk at 0 at its port and cuts
# the SRAM clock buffers. The lost clock and the six SRAM pins must both be
# reported.
clock-report-bad:
	mkdir -p $(CHECKS)/clock_report_bad $(CHECKS)/spef
	if CHECK_DB=$(CLOCK_DB) CHECK_SDC=tests/cases/clock_report_bad.sdc CHECK_CORNER=slow CHECK_SPEF=$(call spef,$(CLOCK_DB)) \
	    $(OWN_STA) scripts/clock_report.tcl > $(CHECKS)/clock_report_bad/slow.log 2>&1; then \
	  echo "clock-report-bad: a clock that reaches no pin passed"; exit 1; \
	fi
	grep "slow: cfg_clk reaches no register or SRAM clock pin" $(CHECKS)/clock_report_bad/slow.log
	grep "slow: 6 SRAM clock pins not on exactly one of clk, cfg_clk" $(CHECKS)/clock_report_bad/slow.log

# TopMetal2
topmetal2:
	@test -f $(TM2_GDS) || { echo "topmetal2: no GDS at $(TM2_GDS)"; exit 1; }
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/topmetal2.py $(TM2_GDS) nprach_top | tee $(CHECKS)/topmetal2.log

# tests/cases/topmetal2_bad.py draws four pairs of TopMetal2 lines, two of
# which break TM2.bR
topmetal2-bad:
	mkdir -p $(CHECKS)/topmetal2_bad
	$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(CHECKS)/topmetal2_bad/spoiled.gds
	if $(PYTHON_EXE) scripts/topmetal2.py $(CHECKS)/topmetal2_bad/spoiled.gds > $(CHECKS)/topmetal2_bad/topmetal2.log; then \
	  echo "topmetal2-bad: shapes on TopMetal2 passed"; exit 1; \
	fi
	grep "shapes on 134/0" $(CHECKS)/topmetal2_bad/topmetal2.log
	grep "TM2.bR: 5 wide parts, 2 places" $(CHECKS)/topmetal2_bad/topmetal2.log

# Guard of the flow's closure margins (flow/closure_margin.tcl)
# tests/cases/closure_margin_bad.tcl puts the margins on the registers' Q
# pins, where they time nothing; the guard must stop the script.
closure-margin-bad:
	BAD_IN=$(CLOCK_DB) $(OWN_STA) tests/cases/closure_margin_bad.tcl

# Sequencer mutants
# Sign-off's mutant check stops each of its equivalence proofs at 20 s of
# processor time, too short for these two survivors (signoff/pending). Each
# proof here compares the patched sequencer with the RTL at every output.
MUTANT_PATCHES := seq_hop_raw seq_xf_more

mutant-proofs:
	for name in $(MUTANT_PATCHES); do \
	  scripts/mutant_equiv.sh tests/cases/mutants/$$name.patch $(CHECKS)/mutants/$$name || exit 1; \
	done

# tests/cases/mutants/seq_update_busy_bad.patch keeps update_busy low when an
# update is queued
mutant-proofs-bad:
	mkdir -p $(CHECKS)
	if scripts/mutant_equiv.sh tests/cases/mutants/seq_update_busy_bad.patch \
	    $(CHECKS)/mutants_bad > $(CHECKS)/mutants_bad.log 2>&1; then \
	  echo "mutant-proofs-bad: a mutant that changes update_busy passed"; exit 1; \
	fi
	grep "seq_update_busy_bad: Networks are not equivalent" $(CHECKS)/mutants_bad.log

# Kit Liberty probe
# The flow and sign-off read the flow platform's cell Liberty (revision
# 0.1.3); the kit's own is 0.1.4. This times the final database with both at
# every corner in both modes on the final stage's extraction. It is a report,
# not a check: it fails only where a session fails or gives no figures.
kit-liberty:
	scripts/kit_liberty.sh $(FLOW) $(CHECKS)/kit_liberty
