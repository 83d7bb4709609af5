source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage_corners 4_2_cts_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set rpt $build/5_1_global_route
global_route -congestion_iterations $congestion_iterations -congestion_report_file $rpt.congestion -verbose
report_wire_length -summary -global_route

# timing on the global routes, repaired where it slipped
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
write_stage_report 5_1_global_route
report_design_area

check_supplies
save_stage 5_1_global_route
