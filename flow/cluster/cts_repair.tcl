source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl

load_stage_corners 4_1_cts

# Port budgets count from the mean arrival of the tree that now stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
keep_long_nets_high $long_net_ports $long_net_layers
keep_long_nets_high $stream_ports $stream_net_layers
hold_stream_climbs $stream_ports
widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing
set_dont_touch [get_cells $rtl_clock_gates]
estimate_parasitics -placement

# Every pclk path has 300 ps of hold uncertainty, and the APB inputs a minimum input delay of 0, so hold repair needs
# about 280 ps on each of them at the fast corner. The hold buffers of the kit, which the project bars with the other
# smallest cells, give that in a third of the cells that plain buffers take.
unset_dont_use [get_lib_cells $hold_cells]
repair_design
# limits of the nets that case analysis holds constant
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports $case_ports]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_input_buffers $port_buffer

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set rpt $build/4_2_cts_repair
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
report_checks -path_delay min -scenes fast -through [get_pins u_engine*/*] -group_path_count 10 -format end -digits 1 \
    > $rpt.boundary
report_checks -path_delay max -scenes slow -through [get_pins u_engine*/*] -group_path_count 10 -format end -digits 1 \
    >> $rpt.boundary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.limits
write_stage_report 4_2_cts_repair
write_engine_balance $rpt\_balance.rpt $engine_master $engine_clock_pin [engine_corner_libs $engine_master] $balance_limit
report_design_area

check_supplies
save_stage 4_2_cts_repair
