name,figure,value
mdp,bench_cycles,4000
mdp,bench_lookup_latency,4
mdp,bench_lookup_rate,2
mdp,bench_mbist_cycles,2561
mdp,bench_training_dropped,0
mdp,cell_area_um2,4636.98
mdp,core_area_um2,16342.7
mdp,die_area_um2,17531.5
mdp,excepted_endpoints,8
mdp,exceptions,16
mdp,hold_slack_ns,0.003033
mdp,max_delays_ns,0.5
mdp,period_ns,1.111
mdp,power_mw,51.9453
mdp,setup_slack_ns,0.077461
mdp,synth_cells,28124
mdp,timed_endpoints,49036
mdp,wire_length_um,247416
mdp_1ghz,bench_cycles,4000
mdp_1ghz,bench_lookup_latency,4
mdp_1ghz,bench_lookup_rate,2
mdp_1ghz,bench_mbist_cycles,2561
mdp_1ghz,bench_training_dropped,0
mdp_1ghz,cell_area_um2,4693.13
mdp_1ghz,core_area_um2,16342.7
mdp_1ghz,die_area_um2,17531.5
mdp_1ghz,excepted_endpoints,8
mdp_1ghz,exceptions,16
mdp_1ghz,hold_slack_ns,0.003036
mdp_1ghz,max_delays_ns,0.5
mdp_1ghz,period_ns,1
mdp_1ghz,power_mw,57.7519
mdp_1ghz,setup_slack_ns,0.057598
mdp_1ghz,synth_cells,28156
mdp_1ghz,timed_endpoints,49094
mdp_1ghz,wire_length_um,255120
mdp_eco1,bench_cycles,4000
mdp_eco1,bench_lookup_latency,4
mdp_eco1,bench_lookup_rate,2
mdp_eco1,bench_mbist_cycles,2561
mdp_eco1,bench_training_dropped,0
mdp_eco1,cell_area_um2,4662.39
mdp_eco1,core_area_um2,16342.7
mdp_eco1,die_area_um2,17531.5
mdp_eco1,excepted_endpoints,8
mdp_eco1,exceptions,16
mdp_eco1,hold_slack_ns,0.003069
mdp_eco1,max_delays_ns,0.5
mdp_eco1,period_ns,1.111
mdp_eco1,power_mw,52.0204
mdp_eco1,setup_slack_ns,0.07347
mdp_eco1,synth_cells,28156
mdp_eco1,timed_endpoints,49092
mdp_eco1,wire_length_um,253078
mdp_t4,bench_cycles,4000
mdp_t4,bench_lookup_latency,4
mdp_t4,bench_lookup_rate,2
mdp_t4,bench_mbist_cycles,2561
mdp_t4,bench_training_dropped,0
mdp_t4,cell_area_um2,3788.03
mdp_t4,core_area_um2,12211
mdp_t4,die_area_um2,13241.7
mdp_t4,excepted_endpoints,8
mdp_t4,exceptions,16
mdp_t4,hold_slack_ns,0.003074
mdp_t4,max_delays_ns,0.5
mdp_t4,period_ns,1.111
mdp_t4,power_mw,38.3007
mdp_t4,setup_slack_ns,0.07648
mdp_t4,synth_cells,22676
mdp_t4,timed_endpoints,37483
mdp_t4,wire_length_um,207430
