source flow/common/setup.tcl
source flow/engine/settings.tcl
source flow/engine_eco/settings.tcl
source flow/engine_eco/common.tcl

load_stage_corners 3_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Routed around the old wires, the new nets left 250 violations after three calls of the
# detailed router, in the rescaling unit's full channels. The signal nets are therefore
# routed afresh with the flow's own settings. The clock nets keep their wires, so that
# the tree's latency, to which the cluster is balanced, stays as signed off.
set taken 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "signal nets routed afresh: $taken"

set rpt $build/4_route
global_route -congestion_iterations $congestion_iterations -congestion_report_file $rpt.congestion -verbose
detailed_route -output_drc $rpt.drc -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1
report_wire_length -summary -detailed_route

check_supplies
save_stage 4_route
