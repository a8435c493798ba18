# Hairstreak-PCE build

SHELL := /bin/bash
BUILD := build
SIGNOFF := signoff run signoff/pce.toml

.PHONY: all test ci early xcheck xcheck-bad signoff clean

all: finish

# Check the RTL and the bench with the sign-off command
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-test

include flow/flow.mk
include model/model.mk
include scripts/targets.mk

# Formal proofs that three surviving mutants change nothing and that the registered forwarding flags equal their compares, each after its bad case fails, outside CI
.PHONY: proofs differences
proofs:
	$(MAKE) --no-print-directory -f formal/formal.mk proofs

# Formal searches that find where two other surviving mutants differ
differences:
	$(MAKE) --no-print-directory -f formal/formal.mk differences

# Check constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out $(BUILD)/signoff-early

# Check that no control output is unknown after reset
xcheck: synth
	scripts/xcheck.sh $(FLOW_BUILD)/synth.v 50

# Show that the reset check fails without a reset
xcheck-bad: synth
	! scripts/xcheck.sh $(FLOW_BUILD)/synth.v 0

ci: test place early check-floorplan xcheck-bad xcheck

# Clock latency report by pin group at both corners, from the routed layout and its extracted parasitics
# The bad case, a copy of the clock-tree database with one flop clocked late, must fail first.
CLOCK_RUN = FLOW_BUILD=$(FLOW_BUILD) FLOW_VARS=$(FLOW_VARS) FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init

.PHONY: clock-report clock-report-bad
clock-report-bad: cts
	CHECK_SOURCE=$(FLOW_BUILD)/held.odb CHECK_BAD=$(FLOW_BUILD)/clock_bad.odb $(CLOCK_RUN) \
	  tests/cases/clock_late_flop.tcl > $(FLOW_BUILD)/logs/clock_bad_case.log 2>&1
	@if FLOW_CORNERS=slow CLOCK_DB=$(FLOW_BUILD)/clock_bad.odb CLOCK_SPEF=none \
	    CLOCK_REPORT=$(FLOW_BUILD)/clock_latency_bad.txt $(CLOCK_RUN) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/logs/clock_report_bad.log 2>&1; then \
	  echo "clock-report: the bad case passed"; exit 1; fi
	@grep "^TARGET skew_slow FAIL" $(FLOW_BUILD)/logs/clock_report_bad.log

clock-report: finish clock-report-bad
	@status=0; for corner in slow fast; do \
	  FLOW_CORNERS=$$corner CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(FLOW_BUILD)/final.spef \
	    CLOCK_REPORT=$(FLOW_BUILD)/clock_latency_$$corner.txt $(CLOCK_RUN) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/logs/clock_report_$$corner.log 2>&1 || status=1; \
	  grep "^TARGET\|^clock_report" $(FLOW_BUILD)/logs/clock_report_$$corner.log || status=1; \
	done; \
	cat $(FLOW_BUILD)/clock_latency_slow.txt $(FLOW_BUILD)/clock_latency_fast.txt > $(FLOW_BUILD)/clock_latency.txt \
	  || status=1; \
	exit $$status

# Supply feed points at the bump sites, from the power grid; signoff/pce.power.toml must equal the file built
.PHONY: power-sources
power-sources: floorplan
	FLOW_BUILD=$(FLOW_BUILD) FLOW_VARS=$(FLOW_VARS) FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_init \
	  -log $(FLOW_BUILD)/logs/power_sources.log scripts/power_sources.tcl

# Own target scripts, beside the sign-off command
.PHONY: own-targets
own-targets: targets scan-sim clock-report xcheck-bad xcheck

# Full sign-off: the flow through GDS, the command on the routed design, then the own target scripts
# Every part runs even when an earlier one fails, and the target fails if any did.
signoff: finish power-sources
	@status=0; $(SIGNOFF) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory -k own-targets || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/signoff-* $(BUILD)/xcheck $(BUILD)/model $(BUILD)/targets-*
