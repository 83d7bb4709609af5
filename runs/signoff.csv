name,figure,value
cluster,bench_colour_end_ns,116159
cluster,bench_colour_start_ns,64204
cluster,bench_idle_end_ns,64153
cluster,bench_idle_start_ns,59153
cluster,bench_iteration_cycles,41564
cluster,bench_lanes,1
cluster,bench_rounding_beside_tie_negative,9431
cluster,bench_rounding_carries_at_127,418
cluster,bench_rounding_carries_raised,102
cluster,bench_rounding_ties_even_negative,5217
cluster,bench_rounding_ties_even_positive,5709
cluster,bench_rounding_ties_odd_negative,5036
cluster,bench_rounding_ties_odd_positive,5769
cluster,bench_solve_end_ns,59089
cluster,bench_solve_start_ns,7134
cluster,cell_area_um2,4487.71
cluster,core_area_um2,582675
cluster,die_area_um2,582675
cluster,excepted_endpoints,464
cluster,exceptions,18
cluster,hold_slack_ns,0.025123
cluster,iteration_ratio,0.965796
cluster,max_delays_ns,1.25
cluster,period_ns,1.25
cluster,power_mw,716.071
cluster,setup_slack_ns,0.0175
cluster,synth_cells,11634
cluster,timed_endpoints,26459
cluster,wire_length_um,883064
cluster_eco,bench_colour_end_ns,115519
cluster_eco,bench_colour_start_ns,63884
cluster_eco,bench_idle_end_ns,63833
cluster_eco,bench_idle_start_ns,58833
cluster_eco,bench_iteration_cycles,41308
cluster_eco,bench_lanes,1
cluster_eco,bench_rounding_beside_tie_negative,9431
cluster_eco,bench_rounding_carries_at_127,418
cluster_eco,bench_rounding_carries_raised,102
cluster_eco,bench_rounding_ties_even_negative,5217
cluster_eco,bench_rounding_ties_even_positive,5709
cluster_eco,bench_rounding_ties_odd_negative,5036
cluster_eco,bench_rounding_ties_odd_positive,5769
cluster_eco,bench_solve_end_ns,58769
cluster_eco,bench_solve_start_ns,7134
cluster_eco,cell_area_um2,4500.88
cluster_eco,core_area_um2,582675
cluster_eco,die_area_um2,582675
cluster_eco,excepted_endpoints,464
cluster_eco,exceptions,18
cluster_eco,hold_slack_ns,0.028354
cluster_eco,iteration_ratio,0.959848
cluster_eco,max_delays_ns,1.25
cluster_eco,period_ns,1.25
cluster_eco,power_mw,717.755
cluster_eco,setup_slack_ns,0.014562
cluster_eco,synth_cells,11635
cluster_eco,timed_endpoints,26459
cluster_eco,wire_length_um,879941
cluster_reset_eco,bench_colour_end_ns,115519
cluster_reset_eco,bench_colour_start_ns,63884
cluster_reset_eco,bench_idle_end_ns,63833
cluster_reset_eco,bench_idle_start_ns,58833
cluster_reset_eco,bench_iteration_cycles,41308
cluster_reset_eco,bench_lanes,1
cluster_reset_eco,bench_rounding_beside_tie_negative,9431
cluster_reset_eco,bench_rounding_carries_at_127,418
cluster_reset_eco,bench_rounding_carries_raised,102
cluster_reset_eco,bench_rounding_ties_even_negative,5217
cluster_reset_eco,bench_rounding_ties_even_positive,5709
cluster_reset_eco,bench_rounding_ties_odd_negative,5036
cluster_reset_eco,bench_rounding_ties_odd_positive,5769
cluster_reset_eco,bench_solve_end_ns,58769
cluster_reset_eco,bench_solve_start_ns,7134
cluster_reset_eco,cell_area_um2,4500.88
cluster_reset_eco,core_area_um2,582675
cluster_reset_eco,die_area_um2,582675
cluster_reset_eco,excepted_endpoints,464
cluster_reset_eco,exceptions,18
cluster_reset_eco,hold_slack_ns,0.028354
cluster_reset_eco,iteration_ratio,0.959848
cluster_reset_eco,max_delays_ns,1.25
cluster_reset_eco,period_ns,1.25
cluster_reset_eco,power_mw,717.755
cluster_reset_eco,reset_eco_nets,1
cluster_reset_eco,setup_slack_ns,0.014572
cluster_reset_eco,synth_cells,11635
cluster_reset_eco,timed_endpoints,26459
cluster_reset_eco,wire_length_um,879958
engine,bench_colour_end_ns,116159
engine,bench_colour_start_ns,64204
engine,bench_idle_end_ns,64153
engine,bench_idle_start_ns,59153
engine,bench_iteration_cycles,41564
engine,bench_lanes,1
engine,bench_rounding_beside_tie_negative,9431
engine,bench_rounding_carries_at_127,418
engine,bench_rounding_carries_raised,102
engine,bench_rounding_ties_even_negative,5217
engine,bench_rounding_ties_even_positive,5709
engine,bench_rounding_ties_odd_negative,5036
engine,bench_rounding_ties_odd_positive,5769
engine,bench_solve_end_ns,59089
engine,bench_solve_start_ns,7134
engine,cell_area_um2,7071.71
engine,core_area_um2,60008.9
engine,die_area_um2,62145.8
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.008986
engine,period_ns,1.25
engine,power_mw,89.2484
engine,setup_slack_ns,0.070758
engine,synth_cells,36129
engine,timed_endpoints,36304
engine,wire_length_um,703554
engine_eco,bench_colour_end_ns,115519
engine_eco,bench_colour_start_ns,63884
engine_eco,bench_idle_end_ns,63833
engine_eco,bench_idle_start_ns,58833
engine_eco,bench_iteration_cycles,41308
engine_eco,bench_lanes,1
engine_eco,bench_rounding_beside_tie_negative,9431
engine_eco,bench_rounding_carries_at_127,418
engine_eco,bench_rounding_carries_raised,102
engine_eco,bench_rounding_ties_even_negative,5217
engine_eco,bench_rounding_ties_even_positive,5709
engine_eco,bench_rounding_ties_odd_negative,5036
engine_eco,bench_rounding_ties_odd_positive,5769
engine_eco,bench_solve_end_ns,58769
engine_eco,bench_solve_start_ns,7134
engine_eco,cell_area_um2,7103.89
engine_eco,core_area_um2,60008.9
engine_eco,die_area_um2,62145.8
engine_eco,eco_changed_pct,5.92175
engine_eco,excepted_endpoints,0
engine_eco,exceptions,4
engine_eco,hold_slack_ns,0.008888
engine_eco,period_ns,1.25
engine_eco,power_mw,89.4519
engine_eco,setup_slack_ns,0.050232
engine_eco,synth_cells,36653
engine_eco,timed_endpoints,36288
engine_eco,wire_length_um,707234
