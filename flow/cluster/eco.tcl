source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl
source $::env(CLUSTER_HOOKS)

load_stage_corners 6_1_final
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
fence_stream_bands $stream_ports
widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing
puts "reset climb: [quiet_reset_climb $reset_port $reset_sync_pin $reset_rule $reset_rule_spacing $reset_climb_layers]"
set_dont_touch [get_cells $rtl_clock_gates]
repair_limits_only

# The report before the repair reads the parasitics that the make rule chose. The repair extracts afresh before each
# round.
remove_fillers
foreach corner {slow fast} spef $::env(ECO_SPEF) {
    read_spef -corner $corner $spef
}
set rpt $build/6_2_eco
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $rpt.before
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $rpt.before
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt.before

repair_routed_top $setup_margin $hold_margin $eco_slew_margin $eco_rounds

report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $rpt.after
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $rpt.after
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt.after
check_supplies
save_stage 6_2_eco
