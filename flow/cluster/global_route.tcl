source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl
source $::env(CLUSTER_HOOKS)

load_stage_corners 4_2_cts_repair
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
keep_long_nets_high $long_net_ports $long_net_layers
keep_long_nets_high $stream_ports $stream_net_layers
hold_stream_climbs $stream_ports
widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing
puts "reset climb: [quiet_reset_climb $reset_port $reset_sync_pin $reset_rule $reset_rule_spacing $reset_climb_layers]"
set_dont_touch [get_cells $rtl_clock_gates]
repair_limits_only

# The broadcast and result buses fill M4 and M6 along the spine, and the streams climb the middle channel on M6 and M7,
# so the lower layers keep more room for the cells' pins than the upper ones.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set rpt $build/5_1_global_route
global_route -congestion_iterations $congestion_iterations -congestion_report_file $rpt.congestion -verbose
report_wire_length -summary -global_route

# timing on the global routes, repaired where it slipped
estimate_parasitics -global_routing
repair_design
# limits of the nets that case analysis holds constant
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports $case_ports]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_input_buffers $port_buffer
detailed_placement
puts "reset climb: [quiet_reset_climb $reset_port $reset_sync_pin $reset_rule $reset_rule_spacing $reset_climb_layers]"
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
report_checks -path_delay min -scenes fast -through [get_pins u_engine*/*] -group_path_count 10 -format end -digits 1 \
    > $rpt.boundary
report_checks -path_delay max -scenes slow -through [get_pins u_engine*/*] -group_path_count 10 -format end -digits 1 \
    >> $rpt.boundary
write_stage_report 5_1_global_route
write_stream_pieces $rpt.streams $stream_ports -global_route $stream_span_max
write_engine_balance $rpt\_balance.rpt $engine_master $engine_clock_pin [engine_corner_libs $engine_master] 0
report_design_area

check_supplies
save_stage 5_1_global_route
