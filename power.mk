# Power of a database by part, under the workload, idle and beats stimuli and the beats at half rate

POWER_DB ?= $(FLOW)/6_final.odb
POWER_SPEF ?= $(FLOW)/6_final.spef
POWER_NETLIST ?= $(FLOW)/6_final.v
POWER_GUIDE ?=
POWER_OUT ?= build/power
POWER_SCOPE := nprach_power_top/bench/dut
POWER_RUNS := workload idle beats beats_half
POWER_STA = PROJECT_DIR=$(CURDIR) POWER_SPEF=$(POWER_SPEF) POWER_GUIDE=$(POWER_GUIDE) \
  nice openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# An empty POWER_SPEF takes the database's global routes for parasitics,
# and the netlist then comes from the database itself.
ifeq ($(strip $(POWER_SPEF)),)
override POWER_NETLIST := $(POWER_OUT)/netlist.v
POWER_INPUTS := $(POWER_DB) $(POWER_GUIDE)
else
POWER_INPUTS := $(POWER_DB) $(POWER_SPEF) $(POWER_NETLIST)
endif

.PHONY: power-breakdown power-breakdown-bad power-compare

# Netlist, simulation, classes, then per stimulus the pin SAIF, the power of
# every instance and its table, and last the field's average
power-breakdown:
	@for file in $(POWER_INPUTS); do \
	  test -f $$file || { echo "power-breakdown: no $$file"; exit 1; }; \
	done
	mkdir -p $(POWER_OUT)
	if [ -z "$(strip $(POWER_SPEF))" ]; then \
	  POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) openroad -no_init -no_splash -exit scripts/power_netlist.tcl \
	    > $(POWER_OUT)/netlist.log 2>&1 || { tail -5 $(POWER_OUT)/netlist.log; exit 1; }; \
	fi
	scripts/power_sim.sh $(POWER_NETLIST) $(POWER_OUT)/sim
	scripts/idle_rtl.sh . $(POWER_OUT)/idle_rtl
	SECONDS=0; POWER_DB=$(POWER_DB) POWER_CLASSES=$(POWER_OUT)/classes $(POWER_STA) scripts/power_classify.tcl \
	  > $(POWER_OUT)/classify.log 2>&1 || { grep -E "^power_classify|Error" $(POWER_OUT)/classify.log; exit 1; }; \
	grep "^power_classify" $(POWER_OUT)/classify.log; echo "power-breakdown: classes, $$SECONDS s"
	for run in $(POWER_RUNS); do \
	  SECONDS=0; \
	  python3 scripts/saif_pins.py $(POWER_OUT)/sim/$$run.saif $(POWER_OUT)/classes $(POWER_OUT)/$$run.pins.saif \
	    --scope $(POWER_SCOPE) || exit 1; \
	  POWER_DB=$(POWER_DB) POWER_SAIF=$(POWER_OUT)/$$run.pins.saif POWER_SCOPE=$(POWER_SCOPE) POWER_TSV=$(POWER_OUT)/$$run.tsv \
	    $(POWER_STA) scripts/power_instances.tcl > $(POWER_OUT)/$$run.power.log 2>&1 || \
	    { grep -E "^power_instances|Error" $(POWER_OUT)/$$run.power.log; exit 1; }; \
	  grep "^power_instances" $(POWER_OUT)/$$run.power.log; \
	  python3 scripts/power_breakdown.py table $(POWER_OUT)/$$run.tsv $(POWER_OUT)/classes --name $$run \
	    --out $(POWER_OUT)/$$run.txt --csv $(POWER_OUT)/$$run.csv || exit 1; \
	  echo "power-breakdown: $$run power, $$SECONDS s"; \
	done
	python3 scripts/power_breakdown.py field --idle $(POWER_OUT)/idle.csv --beats $(POWER_OUT)/beats.csv \
	  --beats-half $(POWER_OUT)/beats_half.csv --workload $(POWER_OUT)/workload.csv --runs $(POWER_OUT)/sim/runs.txt \
	  --out $(POWER_OUT)/field.txt --csv $(POWER_OUT)/field.csv

# Outputs of several power-breakdown runs side by side, given as
# POWER_COMPARE="label=folder ..." (labels without spaces)
POWER_COMPARE ?=
power-compare:
	@test -n "$(POWER_COMPARE)" || { echo "power-compare: POWER_COMPARE names no folders"; exit 1; }
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py compare $(foreach pair,$(POWER_COMPARE),--column $(subst =, ,$(pair))) \
	  --out $(POWER_OUT)/compare.txt

# Spoiled inputs, each of which must stop its step, on the outputs of
# power-breakdown: tests/cases/power_classify_bad.tcl renames a tree buffer
# of the lane's tap, tests/cases/power_bad.py drops clk_trunk_0's line from
# the workload TSV, one instance in eight from the workload's pin SAIF and
# the total line from the workload's CSV, tests/cases/idle_bad.patch makes
# tone_ready toggle in the idle window, and the netlist loses the driver of
# cfg_rdata[0], which the idle stimulus reads in the ID. On a global-route
# database tests/cases/power_guides_bad.tcl also takes the guides off the
# lane tap's net.
power-breakdown-bad:
	@for file in $(POWER_OUT)/workload.tsv $(POWER_OUT)/workload.pins.saif $(POWER_OUT)/workload.csv \
	    $(POWER_OUT)/field.csv $(POWER_OUT)/classes/instances.tsv $(POWER_NETLIST); do \
	  test -f $$file || { echo "power-breakdown-bad: no $$file; make power-breakdown first"; exit 1; }; \
	done
	rm -rf $(POWER_OUT)/bad
	mkdir -p $(POWER_OUT)/bad
	BAD_IN=$(POWER_DB) BAD_OUT=$(POWER_OUT)/bad/spoiled.odb openroad -no_init -no_splash -exit tests/cases/power_classify_bad.tcl
	if POWER_DB=$(POWER_OUT)/bad/spoiled.odb POWER_CLASSES=$(POWER_OUT)/bad/classes $(POWER_STA) scripts/power_classify.tcl \
	    > $(POWER_OUT)/bad/classify.log 2>&1; then \
	  echo "power-breakdown-bad: a clock buffer of no class passed"; exit 1; \
	fi
	grep -E "^power_classify error: spare_clock_buffer: on the clock network under tap lane and of no class" $(POWER_OUT)/bad/classify.log
	python3 tests/cases/power_bad.py tsv $(POWER_OUT)/workload.tsv $(POWER_OUT)/bad/workload.tsv
	if python3 scripts/power_breakdown.py table $(POWER_OUT)/bad/workload.tsv $(POWER_OUT)/classes --name workload \
	    --out $(POWER_OUT)/bad/workload.txt --csv $(POWER_OUT)/bad/workload.csv > $(POWER_OUT)/bad/breakdown.log; then \
	  echo "power-breakdown-bad: a TSV without clk_trunk_0 passed"; exit 1; \
	fi
	grep -E "^power_breakdown: (clk_trunk_0 is in the database|FAIL)" $(POWER_OUT)/bad/breakdown.log
	python3 tests/cases/power_bad.py saif $(POWER_OUT)/workload.pins.saif $(POWER_OUT)/bad/workload.pins.saif
	if POWER_DB=$(POWER_DB) POWER_SAIF=$(POWER_OUT)/bad/workload.pins.saif POWER_SCOPE=$(POWER_SCOPE) \
	    POWER_TSV=$(POWER_OUT)/bad/unannotated.tsv $(POWER_STA) scripts/power_instances.tcl > $(POWER_OUT)/bad/power.log 2>&1; then \
	  echo "power-breakdown-bad: a SAIF without one instance in eight passed"; exit 1; \
	fi
	grep -E "^power_instances: .* without annotation|have no activity from the SAIF" $(POWER_OUT)/bad/power.log
	mkdir -p $(POWER_OUT)/bad/source
	cp -r rtl $(POWER_OUT)/bad/source/
	patch -p1 -d $(POWER_OUT)/bad/source < tests/cases/idle_bad.patch
	if scripts/idle_rtl.sh $(POWER_OUT)/bad/source $(POWER_OUT)/bad/idle_rtl > $(POWER_OUT)/bad/idle.log 2>&1; then \
	  echo "power-breakdown-bad: tone_ready falling in the idle window passed"; exit 1; \
	fi
	grep -E "BENCH FAIL tone_ready low in the window" $(POWER_OUT)/bad/idle_rtl/idle.log
	mkdir -p $(POWER_OUT)/bad/table
	python3 tests/cases/power_bad.py csv $(POWER_OUT)/workload.csv $(POWER_OUT)/bad/table/workload.csv
	cp $(POWER_OUT)/idle.csv $(POWER_OUT)/field.csv $(POWER_OUT)/bad/table/
	if python3 scripts/power_breakdown.py compare --column spoiled $(POWER_OUT)/bad/table \
	    --out $(POWER_OUT)/bad/compare.txt > $(POWER_OUT)/bad/compare.log; then \
	  echo "power-breakdown-bad: a table without its total line passed"; exit 1; \
	fi
	grep -E "^power_breakdown: FAIL .*workload.csv has no total line" $(POWER_OUT)/bad/compare.log
	sed 's/\.X(cfg_rdata\[0\])/.X(spoiled_cfg_rdata_0)/' $(POWER_NETLIST) > $(POWER_OUT)/bad/netlist.v
	test "$$(grep -c spoiled_cfg_rdata_0 $(POWER_OUT)/bad/netlist.v)" = 1
	if scripts/power_sim.sh $(POWER_OUT)/bad/netlist.v $(POWER_OUT)/bad/sim whole > $(POWER_OUT)/bad/sim.log 2>&1; then \
	  echo "power-breakdown-bad: a netlist without the driver of cfg_rdata[0] passed the idle stimulus"; exit 1; \
	fi
	grep -E "BENCH FAIL register 0x0000 read" $(POWER_OUT)/bad/sim.log
	if [ -z "$(strip $(POWER_SPEF))" ]; then \
	  BAD_IN=$(POWER_DB) BAD_OUT=$(POWER_OUT)/bad/unguided.odb openroad -no_init -no_splash -exit tests/cases/power_guides_bad.tcl \
	    > $(POWER_OUT)/bad/unguided.log 2>&1 || { tail -3 $(POWER_OUT)/bad/unguided.log; exit 1; }; \
	  if POWER_DB=$(POWER_OUT)/bad/unguided.odb POWER_CLASSES=$(POWER_OUT)/bad/unguided $(POWER_STA) scripts/power_classify.tcl \
	      > $(POWER_OUT)/bad/unguided_classify.log 2>&1; then \
	    echo "power-breakdown-bad: a net without guides passed"; exit 1; \
	  fi; \
	  grep -E "power_views: 1 nets of .* have no global-route guides" $(POWER_OUT)/bad/unguided_classify.log; \
	else \
	  echo "power-breakdown-bad: extracted parasitics, so the guides case does not apply"; \
	fi
