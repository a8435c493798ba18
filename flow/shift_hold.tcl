# Hold repair of the shift paths

source flow/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
apply_dont_use

# Repair hold in shift mode
# Each chain runs from a scan flop's output straight to its neighbour's scan input, so these paths are short and
# only the shift mode times them. The functional paths were repaired before and are checked again after.
read_constraints constraints/pce_shift.sdc
estimate_parasitics -placement
report_checks -path_delay min -corner fast -format slack_only -digits 1
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 30
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_checks -path_delay min -corner fast -format slack_only -digits 1
write_db $build/held.odb
