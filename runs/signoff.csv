name,figure,value
pce,bench_prepare_ack_cycles,9
pce,bench_update_4k_both_ways_cycles,258.4
pce,bench_update_4k_both_ways_peer_cycles,257.9
pce,bench_update_4k_cycles,257
pce,bench_update_4k_cycles_from_start,257.4
pce,cell_area_um2,24144.5
pce,core_area_um2,72437.1
pce,die_area_um2,74829.1
pce,excepted_endpoints,358
pce,exceptions,10
pce,hold_slack_ns,-0.101567
pce,max_delays_ns,1
pce,period_ns,1
pce,power_mw,197.83
pce,setup_slack_ns,-0.0482
pce,synth_cells,148660
pce,timed_endpoints,113704
pce,wire_length_um,1.71193e+06
