# Verification: model tests, sign-off of the sources and bench, early sign-off of the placed constraints

PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: model-test bench early test check-constraints-bad bench-rounding-bad

model-test:
	$(PYTHON) -m pytest model -q

# The bench, its mutants and its coverage of the frozen RTL, judged on the
# sources alone
bench:
	signoff run signoff/nprach.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/bench

# Constraints and taps on the globally placed, stitched database
early: global_place
	signoff run signoff/nprach.toml --early $(FLOW)/3_global_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# What CI runs on every landing
test: model-test bench mutant-proofs mutant-proofs-bad ci-flow check-constraints-bad early

# The constraint checks of ci-flow must fail on three spoiled copies of the
# functional constraints: one leaves report_valid unconstrained, one names a
# port that does not exist, and one, made here from the functional
# constraints, drops the maximum output delay of tone_ready.
check-constraints-bad: global_place
	if CHECK_DB=$(FLOW)/3_global_place.odb CHECK_SDC=tests/cases/constraints_bad.sdc \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_constraints.tcl \
	    > $(FLOW)/constraints_bad.log 2>&1; then \
	  echo "check-constraints-bad: an unconstrained endpoint passed"; exit 1; \
	fi
	grep "check_setup is not clean" $(FLOW)/constraints_bad.log
	CHECK_DB=$(FLOW)/3_global_place.odb CHECK_SDC=tests/cases/constraints_unmatched.sdc \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_constraints.tcl \
	  > $(FLOW)/constraints_unmatched.log 2>&1 || true
	if ! grep -E "STA-[0-9]+\].*(not found|no valid objects)" $(FLOW)/constraints_unmatched.log; then \
	  echo "check-constraints-bad: a constraint that matches nothing passed"; exit 1; \
	fi
	grep -v -- "-max 2.9 \[get_ports tone_ready\]$$" constraints/nprach_func.sdc > $(FLOW)/constraints_no_output_delay.sdc
	test $$(diff constraints/nprach_func.sdc $(FLOW)/constraints_no_output_delay.sdc | grep -c "^<") = 1
	if CHECK_DB=$(FLOW)/3_global_place.odb CHECK_SDC=$(FLOW)/constraints_no_output_delay.sdc \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_constraints.tcl \
	    > $(FLOW)/constraints_no_output_delay.log 2>&1; then \
	  echo "check-constraints-bad: an output port without output delay passed"; exit 1; \
	fi
	grep "output ports without output delay in constraints_no_output_delay.sdc: 1 of 107, tone_ready" $(FLOW)/constraints_no_output_delay.log

# Every one-unit change of a rounding bias of the lane, the transform and the
# gatherer (tests/cases/rounding_bad/) is patched into a copy of the sources,
# and the bench must fail each copy on a report beat, in any test, which the
# target names for each copy. Not part of test: the fourteen
# copies take about 12 minutes at four cores.
ROUNDING_BAD := $(sort $(basename $(notdir $(wildcard tests/cases/rounding_bad/*.patch))))

bench-rounding-bad:
	@test -n "$(ROUNDING_BAD)" || { echo "bench-rounding-bad: no patches in tests/cases/rounding_bad"; exit 1; }
	mkdir -p build/rounding_bad
	status=0; \
	for name in $(ROUNDING_BAD); do \
	  copy=build/rounding_bad/$$name; \
	  runs=$$copy/build/signoff/bench/bench; \
	  if scripts/bench_patched.sh tests/cases/rounding_bad/$$name.patch $$copy $(SIGNOFF_CORES) \
	      > $$copy.log 2>&1; then \
	    echo "bench-rounding-bad: $$name: the bench passed"; status=1; \
	  elif grep -q -E "^PASS +design" $$copy.log && failed=$$(grep -l "^BENCH FAIL report beat" $$runs/run.test=*.log); then \
	    echo "bench-rounding-bad: $$name: report beats failed in $$(echo $$failed | sed 's|[^ ]*run.test=||g; s|\.log||g')"; \
	  else \
	    echo "bench-rounding-bad: $$name: no report beat failed, see $$copy.log"; status=1; \
	  fi; \
	done; \
	exit $$status

include checks.mk

# The whole sign-off: every stage to the GDS, the signoff command with its
# record, the project's own checks on the final layout and the hand-off
# views. Every part runs even when an earlier one fails, and the target
# fails if any of them did.
.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/nprach.toml --record -j $(SIGNOFF_CORES) --out build/signoff/full || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) views views-check || status=1; \
	exit $$status
