name,figure,value
engine,bench_colour_end_ns,115519
engine,bench_colour_start_ns,63884
engine,bench_idle_end_ns,63833
engine,bench_idle_start_ns,58833
engine,bench_iteration_cycles,41308
engine,bench_lanes,1
engine,bench_solve_end_ns,58769
engine,bench_solve_start_ns,7134
engine,cell_area_um2,6855.92
engine,core_area_um2,60008.9
engine,die_area_um2,62145.8
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.008608
engine,period_ns,1.25
engine,power_mw,89.2212
engine,setup_slack_ns,0.047512
engine,synth_cells,34399
engine,timed_endpoints,36288
engine,wire_length_um,664185
