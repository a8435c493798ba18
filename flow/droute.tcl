# Detailed routing, in a session of its own
# The global route stage's session holds both corners' timing data, 35 GB at 8 threads before detailed routing
# began in run 016. Detailed routing reads only the database with its guides; on its own it still grew to
# 47.6 GB in its first iteration at 8 threads (run 016), so it needs the whole machine or a swap file.

# FLOW_ROUTE_FROM and FLOW_ROUTE_TO name the databases read and written: global_route and routed by default, and
# hold_eco and rerouted, then hold_eco_2 and rerouted_2, after each round of repair on the routed layout
# (flow/hold_eco.tcl), whose unchanged wires stay.
source flow/load.tcl
set route_from [flow_setting FLOW_ROUTE_FROM global_route]
set route_to [flow_setting FLOW_ROUTE_TO routed]
read_db $build/$route_from.odb
file mkdir $build/reports
if {![grt::have_routes]} {
  error "$route_from.odb holds no global route guides"
}

# Route in detail on the layers that global routing used, M2 to M7
detailed_route -output_drc $build/reports/${route_to}_drc.rpt -output_maze $build/logs/${route_to}_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/${route_to}_antennas.rpt

write_db $build/$route_to.odb
