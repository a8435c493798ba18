# Detailed routing, in a session of its own
# The global route stage's session holds both corners' timing data. Detailed routing in that session took up
# to 47 GB in run 015, and with the sign-off command beside it the machine swapped; on its own it needs only
# the database with its guides.

source flow/load.tcl
read_db $build/global_route.odb
file mkdir $build/reports
if {![grt::have_routes]} {
  error "global_route.odb holds no global route guides"
}

# Route in detail on the layers that global routing used, M2 to M7
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antennas.rpt

write_db $build/routed.odb
