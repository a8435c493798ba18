# Flow from synthesis to GDS and the hand-off views

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_WORK = $(abspath $(FLOW_BUILD))/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pce/base
FLOW_VARS = $(FLOW_WORK)/objects/asap7/pce/base/vars.tcl

# DONT_USE_CELLS goes on the command line, because the platform sets it after the design's settings.
# DFFHQx4 has no scan twin, so synthesis must map every register to DFFHQN.
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) PCE_ROOT=$(CURDIR) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	$(if $(FLOW_RTL),VERILOG_FILES="$(abspath $(FLOW_RTL))")

FLOW_RTL_FILES = $(if $(FLOW_RTL),$(FLOW_RTL),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
# Run one Tcl stage with its log: $(1) script, $(2) log name, $(3) more settings
flow_openroad = $(3) FLOW_BUILD=$(FLOW_BUILD) FLOW_VARS=$(FLOW_VARS) FLOW_THREADS=$(FLOW_THREADS) \
	openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$(2).log flow/$(1).tcl

# Stage inputs, hashed by content
FLOW_SYNTH_INPUTS = flow/config.mk flow/synth.tcl constraints/pce_func.sdc $(FLOW_RTL_FILES)
FLOW_FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.hash flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/grid.tcl flow/scan.tcl
FLOW_PLACE_INPUTS = $(FLOW_BUILD)/floorplan.hash flow/load.tcl flow/place.tcl flow/stitch.tcl flow/timing.tcl \
	constraints/pce_func.sdc constraints/pce_shift.sdc

FLOW_CTS_INPUTS = $(FLOW_BUILD)/place.hash flow/load.tcl flow/cts.tcl flow/shift_hold.tcl \
	constraints/pce_func.sdc constraints/pce_shift.sdc
FLOW_ROUTE_INPUTS = $(FLOW_BUILD)/cts.hash flow/load.tcl flow/route.tcl constraints/pce_func.sdc
FLOW_DROUTE_INPUTS = $(FLOW_BUILD)/route.hash flow/load.tcl flow/droute.tcl
FLOW_HOLD_INPUTS = $(FLOW_BUILD)/droute.hash flow/load.tcl flow/clock_slew.tcl flow/hold_eco.tcl flow/droute.tcl \
	flow/unroute_pins.tcl constraints/pce_func.sdc
FLOW_HOLD_2_INPUTS = $(FLOW_BUILD)/hold.hash flow/load.tcl flow/clock_slew.tcl flow/hold_eco.tcl flow/droute.tcl \
	flow/unroute_pins.tcl constraints/pce_func.sdc
FLOW_CLOSE_INPUTS = $(FLOW_BUILD)/hold_2.hash flow/load.tcl flow/clock_slew.tcl flow/close_eco.tcl flow/droute.tcl \
	flow/unroute_pins.tcl constraints/pce_func.sdc
FLOW_FINISH_INPUTS = $(FLOW_BUILD)/close.hash flow/load.tcl flow/eco.tcl flow/vt_pick.tcl flow/vt_apply.tcl \
	tests/cases/vt_swap_bad.tcl flow/finish.tcl flow/views.tcl \
	constraints/pce_func.sdc

# Run a stage when the hash of its inputs and commands differs from the last run's
# $(1) stage name, $(2) inputs, $(3) commands
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@hash=$$( { sha256sum $(2); echo '$(strip $(3))'; } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(FLOW_BUILD)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(FLOW_BUILD)/$(1)"; \
	else \
	  echo "$(1): running"; rm -f $(FLOW_BUILD)/$(1).hash; \
	  ( $(3) ) && echo $$hash > $(FLOW_BUILD)/$(1).hash; \
	fi; \
	test -f $(FLOW_BUILD)/$(1).hash
endef

.PHONY: synth floorplan place cts route droute hold hold_2 close finish

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS), \
	  $(FLOW_ORFS) clean_synth && $(FLOW_ORFS) synth vars && \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v && \
	  cp $(FLOW_WORK)/reports/asap7/pce/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS), \
	  $(call flow_openroad,floorplan,floorplan) && $(call flow_openroad,macros,macros) && \
	  $(call flow_openroad,pins,pins) && $(call flow_openroad,grid,grid) && $(call flow_openroad,scan,scan))

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS), \
	  $(call flow_openroad,place,place) && \
	  $(call flow_openroad,timing,timing_func,FLOW_MODE=func) && \
	  $(call flow_openroad,timing,timing_shift,FLOW_MODE=shift))

# Clock tree, then hold repair of the shift paths, both corners
cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS), \
	  $(call flow_openroad,cts,cts,FLOW_CORNERS=both) && \
	  $(call flow_openroad,shift_hold,shift_hold,FLOW_CORNERS=both))

# Global routing with its repair passes, then detailed routing, each a stage of its own
route: cts
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS), \
	  $(call flow_openroad,route,route,FLOW_CORNERS=both))

droute: route
	$(call flow_stage,droute,$(FLOW_DROUTE_INPUTS), \
	  $(call flow_openroad,droute,droute))

# Repair on the routed layout's extracted parasitics, then detailed routing of the changed nets, in two rounds
# A round's typical-corner session lists the clock drivers whose sinks' slew is near the clock slew limit, which
# holds at the typical corner alone; its repair session at both corners mends those, the tie and wide nets,
# design rules, setup and hold, and writes the repair's database; detailed routing then writes the round's
# routed database. Where that routing stops on a pin without an access point (DRT-1231), the nets of the pins it
# names lose their wires too (flow/unroute_pins.tcl) and detailed routing runs again.
# The second round repairs what the first one's routing moved: in run 019 the first round's estimate of +10.0 ps
# of hold at FF read -0.1 ps once routed and extracted.
# $(1) routed database read, $(2) repair database, $(3) routed database written, $(4) log name suffix
flow_repair_round = \
	$(call flow_openroad,clock_slew,clock_slew$(4),FLOW_CORNERS=typical FLOW_REPAIR_FROM=$(1)) && \
	$(call flow_openroad,hold_eco,hold_eco$(4),FLOW_CORNERS=both FLOW_REPAIR_FROM=$(1) FLOW_REPAIR_TO=$(2)) && \
	$(call flow_route_changed,$(2),$(3),droute_hold$(4),unroute_pins$(4))

# Detailed routing of a repair's changed nets, tried again after DRT-1231
# The router stops at the first pin without an access point, so each try names one pin at most. Every further try
# starts from the repair's database with the nets of all the pins named so far taken up, six tries at most; a
# stop for any other reason fails the stage. In run 036 the first try stopped on one scan enable pin halfway and
# the second on another at 80%.
# $(1) repair database read, $(2) routed database written, $(3) routing log name, $(4) pin session log name
flow_route_changed = \
	{ $(call flow_openroad,droute,$(3),FLOW_ROUTE_FROM=$(1) FLOW_ROUTE_TO=$(2)) || \
	  { pin_logs=$(FLOW_BUILD)/logs/$(3).log; last_log=$$pin_logs; try=0; \
	    until [ $$try -ge 6 ] || ! grep -q "DRT-1231" $$last_log; do \
	      try=$$((try + 1)); \
	      $(call flow_openroad,unroute_pins,$(4)_$$try,FLOW_PIN_LOG="$$pin_logs" FLOW_REPAIR_TO=$(1)) || exit 1; \
	      if $(call flow_openroad,droute,$(3)_retry_$$try,FLOW_ROUTE_FROM=$(1)_retry FLOW_ROUTE_TO=$(2)); then \
	        last_log=; break; \
	      fi; \
	      last_log=$(FLOW_BUILD)/logs/$(3)_retry_$$try.log; pin_logs="$$pin_logs $$last_log"; \
	    done; test -z "$$last_log"; }; }

# Each round is a stage of its own, so that a stop in the second round keeps the first one's routed database
hold: droute
	$(call flow_stage,hold,$(FLOW_HOLD_INPUTS), \
	  $(call flow_repair_round,routed,hold_eco,rerouted,))

hold_2: hold
	$(call flow_stage,hold_2,$(FLOW_HOLD_2_INPUTS), \
	  $(call flow_repair_round,rerouted,hold_eco_2,rerouted_2,_2))

# Last setup repair on the second round's routed layout, with a margin for what rerouting takes
# (flow/close_eco.tcl): extraction and the typical corner's clock slew, the repair at both corners, then
# detailed routing of the changed nets into closed.odb
close: hold_2
	$(call flow_stage,close,$(FLOW_CLOSE_INPUTS), \
	  $(call flow_openroad,clock_slew,clock_slew_close,FLOW_CORNERS=typical FLOW_REPAIR_FROM=rerouted_2) && \
	  $(call flow_openroad,close_eco,close_eco,FLOW_CORNERS=both FLOW_REPAIR_FROM=rerouted_2 FLOW_REPAIR_TO=close_eco) && \
	  $(call flow_route_changed,close_eco,closed,droute_close,unroute_pins_close))

# Clean-up of the routed database, threshold-voltage swaps on its extracted parasitics, fill, GDS and hand-off
# views
# flow/vt_pick.tcl chooses the swaps and writes no database; flow/vt_apply.tcl makes them in a database with no
# tool attached, after its bad cases (tests/cases/vt_swap_bad.tcl) have failed as they should.
# The flow's own GDS step streams the DEF from its results folder, where its layer setup finds the LEF files.
# Each Liberty view is written in a session of its own corner.
finish: close
	$(call flow_stage,finish,$(FLOW_FINISH_INPUTS), \
	  $(call flow_openroad,eco,eco) && \
	  $(call flow_openroad,vt_pick,vt_pick,FLOW_CORNERS=both) && \
	  FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -log $(FLOW_BUILD)/logs/vt_swap_bad.log \
	    tests/cases/vt_swap_bad.tcl && \
	  $(call flow_openroad,vt_apply,vt_apply) && \
	  $(call flow_openroad,finish,finish,FLOW_CORNERS=both FLOW_GDS_DEF=$(FLOW_RESULTS)/6_final.def) && \
	  $(FLOW_ORFS) do-gds && cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds && \
	  $(call flow_openroad,views,views_slow,FLOW_CORNERS=slow) && \
	  $(call flow_openroad,views,views_fast,FLOW_CORNERS=fast))

# Floorplan and scan check
# The bad case must fail first, with the check's own verdict, before the placed design is checked.
PLACED_ODB = $(FLOW_BUILD)/placed.odb
FLOW_CHECK = FLOW_VARS=$(FLOW_VARS) CHECK_START=$(FLOW_BUILD)/floorplan.odb openroad -exit -no_init

.PHONY: check-floorplan
check-floorplan: place
	@echo "check-floorplan: bad case tests/cases/floorplan_bad.tcl"
	CHECK_SOURCE=$(PLACED_ODB) CHECK_PLACED=$(FLOW_BUILD)/floorplan_bad.odb openroad -exit -no_init \
	  tests/cases/floorplan_bad.tcl > $(FLOW_BUILD)/logs/floorplan_bad.log 2>&1
	@if CHECK_PLACED=$(FLOW_BUILD)/floorplan_bad.odb $(FLOW_CHECK) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan: the bad case passed"; exit 1; fi
	@grep "FAIL " $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@grep -q "FLOORPLAN CHECK FAIL" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	CHECK_PLACED=$(PLACED_ODB) $(FLOW_CHECK) scripts/check_floorplan.tcl

# Layout picture of the placed design
FLOW_IMAGE ?= $(FLOW_BUILD)/placed.png

.PHONY: layout-image routed-image
layout-image: place
	FLOW_DEF=$(FLOW_BUILD)/placed.def FLOW_IMAGE=$(FLOW_IMAGE) klayout -zz -r flow/image.py

# Layout picture of the routed and filled design
routed-image: finish
	FLOW_DEF=$(FLOW_BUILD)/final.def FLOW_IMAGE=$(FLOW_BUILD)/final.png FLOW_IMAGE_LAYERS="M7 M9" klayout -zz -r flow/image.py
