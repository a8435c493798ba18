# Synthesis settings for the ORFS flow

# Design
export DESIGN_NAME = pce
export DESIGN_NICKNAME = pce
export PLATFORM = asap7
export PCE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources, from the design description unless given on the command line
export VERILOG_FILES ?= $(addprefix $(PCE_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PCE_ROOT)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PCE_ROOT)/flow/synth.tcl
export SDC_FILE = $(PCE_ROOT)/constraints/pce_func.sdc

# Corner and cells
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Keep the slow adder map and ABC's own pass out, because both cost 100 ps or more at this clock.
# No state machine is recoded (-nofsm): recoded to one-hot, the deframer's rx_kind took five registers for
# three, and the rtl check paired three of them by name with the RTL's binary bits (run 023).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
