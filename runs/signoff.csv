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
