# Global routing and repair on its parasitics
# Detailed routing follows in a session of its own (flow/droute.tcl).

source flow/load.tcl
read_db $build/held.odb
file mkdir $build/reports
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc
source $::env(SET_RC_TCL)
apply_dont_use

# Route signals on M2 to M7
# M8 and M9 carry only the supply straps. Clock nets stay on M4 and above, where the wires are wider.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and stop on any overflow
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair on global-route parasitics
# Design rules are repaired with scan_en free, as after the tree, so that its nets are repaired too.
# Setup is repaired to a 50 ps margin: in run 015 the worst setup slack read +4.4 ps here at SS and -48.2 ps on
# the extracted routed design, on the same north port and record macro paths.
# Hold was repaired after the tree at both corners. Hold repair here reroutes the dirty nets after every
# buffer it adds, which took over 20 minutes without an end on the input ports' paths that the tree stage
# had already failed to mend, so only design rules and setup are repaired, with a bounded number of moves.
# Design rules are repaired with a 20% slew margin: run 017 mended 80 slew misses here and still had 354 pins over
# the 320 ps limit at SS once routed and extracted.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_iterations 2000
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Repair setup once more on the rerouted nets
# Legalising the first pass's cells and rerouting their nets took back setup: on run 032's layout the pass ended
# at -19.5 ps at SS and the rerouted layout read -45.4 ps, on the record macros' address paths.
estimate_parasitics -global_routing
report_corner_slack "After the first repair at global route"
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_iterations 2000
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_2.rpt
check_placement -verbose
check_supplies

# Report at global route
estimate_parasitics -global_routing
report_corner_slack "At global route"
write_db $build/global_route.odb
write_guides $build/route.guide

