# Synthesis: the flow's own script, with register names kept
# The flow renames registers after the RTL's nets early in its script. Registers that later optimization builds
# get generated names, which neither the register comparison with the RTL nor a reader can pair with the RTL.
# Before flip-flop mapping, nets are split into bits and every register is named again after the net that it
# drives, as the flow's first renaming does.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
