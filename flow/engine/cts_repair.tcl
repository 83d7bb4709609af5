source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage_corners 4_1_cts

# Port budgets count from the mean arrival of the tree that now stands, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# insertion delay, which the cluster's tree is balanced to
set rpt $build/4_2_cts_repair
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
write_stage_report 4_2_cts_repair
report_design_area

check_supplies
save_stage 4_2_cts_repair
