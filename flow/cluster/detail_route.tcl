source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl

load_stage_corners 5_1_global_route
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
keep_long_nets_high $long_net_ports $long_net_layers
keep_long_nets_high $stream_ports $stream_net_layers
hold_stream_climbs $stream_ports
widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing
puts "reset climb: [quiet_reset_climb $reset_port $reset_sync_pin $reset_rule $reset_rule_spacing $reset_climb_layers]"

# The guides are made again from the same settings, since the stage database keeps the placement and not the global
# routes.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations

set rpt $build/5_2_detail_route
detailed_route -output_drc $rpt.drc -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing on ASAP7.
set antennas [check_antennas -report_file $rpt.antenna]
puts "antenna_violations $antennas"

report_wire_length -summary -detailed_route
check_supplies
save_stage 5_2_detail_route
