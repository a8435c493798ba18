# Target checks

FLOW_BUILD ?= build/flow
TARGETS_DB ?= $(FLOW_BUILD)/final.odb
TARGETS_SYNTH ?= $(FLOW_BUILD)/synth.v
TARGETS_NETLIST ?= $(FLOW_BUILD)/final.v
TARGETS_STAGE ?= final
TARGETS_OUT ?= build/targets-check
TARGETS_THREADS ?= 4
TARGETS_TIMEOUT ?= 900
TARGETS_VARS ?= $(abspath $(FLOW_BUILD))/orfs/objects/asap7/pce/base/vars.tcl
TARGET_NAMES = outline hold slvt scan cells

# Run one target script on a database and print its verdict
# $(1) target, $(2) database, $(3) log name. A time-out, a crash or a missing verdict is a FAIL.
target_check = \
	TARGET=$(1) TARGET_DB=$(2) TARGET_NETLIST=$(TARGETS_SYNTH) TARGET_STAGE=$(TARGETS_STAGE) \
	FLOW_BUILD=$(TARGETS_OUT) FLOW_VARS=$(TARGETS_VARS) FLOW_THREADS=$(TARGETS_THREADS) \
	timeout $(TARGETS_TIMEOUT) openroad -exit -no_init -threads $(TARGETS_THREADS) scripts/targets.tcl \
	  > $(TARGETS_OUT)/$(3).log 2>&1; \
	status=$$?; \
	verdict=$$(grep "^TARGET $(1) " $(TARGETS_OUT)/$(3).log | tail -n 1); \
	[ -n "$$verdict" ] || verdict="TARGET $(1) FAIL cannot run: exit $$status without a verdict, see $(TARGETS_OUT)/$(3).log"; \
	echo "$$verdict"; \
	[ $$status -eq 0 ] && echo "$$verdict" | grep -q "^TARGET $(1) PASS"

.PHONY: targets targets-placed scan-sim $(addprefix target-,$(TARGET_NAMES))

targets: $(addprefix target-,$(TARGET_NAMES))

# Check each target, its bad case first
# The bad case must fail with the script's own verdict, not because the script could not run.
$(addprefix target-,$(TARGET_NAMES)): target-%:
	@mkdir -p $(TARGETS_OUT)
	@echo "target $*: bad case tests/cases/target_$*_bad.tcl on $(TARGETS_DB)"
	@TARGET_SOURCE=$(TARGETS_DB) TARGET_BAD=$(TARGETS_OUT)/$*_bad.odb \
	  timeout $(TARGETS_TIMEOUT) openroad -exit -no_init tests/cases/target_$*_bad.tcl \
	  > $(TARGETS_OUT)/$*_bad_case.log 2>&1 || { echo "TARGET $* FAIL cannot make the bad case, see $(TARGETS_OUT)/$*_bad_case.log"; exit 1; }
	@if $(call target_check,$*,$(TARGETS_OUT)/$*_bad.odb,$*_bad); then echo "target $*: the bad case passed"; exit 1; fi
	@if grep -q "^TARGET $* FAIL cannot run" $(TARGETS_OUT)/$*_bad.log; then echo "target $*: the bad case did not run"; exit 1; fi
	@rm -f $(TARGETS_OUT)/$*_bad.odb
	@echo "target $*: $(TARGETS_DB)"
	@$(call target_check,$*,$(TARGETS_DB),$*)

# Check the placed database, before the clock tree and hold repair
targets-placed: TARGETS_DB = $(FLOW_BUILD)/placed.odb
targets-placed: TARGETS_STAGE = placed
targets-placed: TARGETS_OUT = build/targets-placed
targets-placed: targets

# Shift a pattern through every chain of the netlist, a broken copy first
scan-sim:
	@mkdir -p build/targets-scan-sim
	@echo "scan-sim: bad case, $(TARGETS_NETLIST) with one SI pin moved by tests/cases/scan_sim_bad.awk"
	@test -f $(TARGETS_NETLIST) || { echo "TARGET scan-sim FAIL no netlist $(TARGETS_NETLIST)"; exit 1; }
	@awk -f tests/cases/scan_sim_bad.awk $(TARGETS_NETLIST) $(TARGETS_NETLIST) > build/targets-scan-sim/broken.v
	@if scripts/scan_sim.sh build/targets-scan-sim/broken.v > build/targets-scan-sim/broken.log 2>&1; then \
	  cat build/targets-scan-sim/broken.log; echo "scan-sim: the bad case passed"; exit 1; fi
	@grep "^scan_sim: chain .* FAIL\|^TARGET" build/targets-scan-sim/broken.log
	@grep -qE "^TARGET scan-sim FAIL [0-9]+ failed check" build/targets-scan-sim/broken.log || \
	  { echo "scan-sim: the bad case did not run"; exit 1; }
	@echo "scan-sim: $(TARGETS_NETLIST)"
	@scripts/scan_sim.sh $(TARGETS_NETLIST)
