# Detailed routing, in a session of its own
# The global route stage's session holds both corners' timing data, 35 GB at 8 threads before detailed routing
# began in run 016. Detailed routing reads only the database with its guides; on its own it still grew to
# 47.6 GB in its first iteration at 8 threads (run 016), so it needs the whole machine or a swap file.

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
