source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl

load_stage_corners 3_4_detail_place
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
keep_long_nets_high $long_net_ports $long_net_layers
keep_long_nets_high $stream_ports $stream_net_layers
hold_stream_climbs $stream_ports
widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing

# The stream, broadcast and result-chain gates of the RTL open on their valid bits. The tree is built below them, and
# they stay single cells where they stand.
set gates [get_cells $rtl_clock_gates]
set_dont_touch $gates
set gated_before [gated_sinks $gates]

# The engines' clock pins are sinks with the latency of their timing views, so the builder starts their branches early
# enough that the engines' registers and the top's meet.
estimate_parasitics -placement
build_clock_tree $clock_max_skew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[gated_sinks $gates] ne $gated_before} {
    error "the tree changed what the clock gates of the RTL clock"
}

# The core chain was stitched by location before the tree. It is stitched again so that flops behind one leaf buffer
# follow each other, in the order that the leaves first appear along the old chain. A shift between flops of one leaf
# shares the whole clock path and needs no hold cells, where a shift between leaves would get one for each flop. The
# last flop stays last, so that the chain still ends on no crossing receiver.
set block [ord::get_db_block]
set core_flops {}
foreach register [all_registers -clock [get_clocks clk] -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend core_flops [$inst getName] }
}
set old_order [chain_order "scan_in\[$core_chain\]" $core_flops]
set leaves {}
foreach name [lrange $old_order 0 end-1] {
    dict lappend leaves [[[$block findInst $name] findITerm CLK] getNet] $name
}
set new_order [concat {*}[dict values $leaves]]
lappend new_order [lindex $old_order end]
set head [[[$block findInst [lindex $old_order 0]] findITerm SI] getNet]
set dropped {}
foreach name $new_order {
    set si [[$block findInst $name] findITerm SI]
    lappend dropped [$si getNet]
    $si disconnect
}
set previous $head
foreach name $new_order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
foreach net [lsort -unique $dropped] {
    if {[$net getName] ne [$head getName]} { remove_unloaded_buffers $net }
}
set leaf_changes 0
foreach name [lrange $new_order 1 end] previous [lrange $new_order 0 end-1] {
    if {[[[$block findInst $name] findITerm CLK] getNet] ne [[[$block findInst $previous] findITerm CLK] getNet]} {
        incr leaf_changes
    }
}
if {[chain_order "scan_in\[$core_chain\]" $core_flops] ne $new_order} {
    error "chain $core_chain did not come out in the new order"
}
set report [open $build/4_1_cts_chain.rpt w]
puts $report "chain $core_chain flops [llength $new_order] leaves [dict size $leaves] leaf_changes $leaf_changes"
puts $report "first [lindex $new_order 0] last [lindex $new_order end]"
close $report

set ::clock_tree_built 1
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_latency -corner slow -include_internal_latency
write_engine_balance $build/4_1_cts_balance.rpt $engine_master $engine_clock_pin [engine_corner_libs $engine_master] \
    $balance_limit

check_supplies
save_stage 4_1_cts
