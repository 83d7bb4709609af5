source flow/common/setup.tcl
source flow/engine/settings.tcl
source flow/engine_eco/settings.tcl
source flow/engine_eco/common.tcl

load_stage_corners 2_place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Unchanged start cells keep their size, so that repair works on the new cells and on
# buffers, and the ECO stays small.
set start [read_start_cells]
set held [hold_start_cells $start]
set locked [lock_start_cells $start]
puts "start cells held [llength $held], locked [llength $locked]"

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves

# Hold repair pads only the ends that miss the margin, so that the start cells' paths
# that met sign-off get no new buffers.
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
release_cells $held

pad_new_cells $start $eco_padding
detailed_placement
unlock_cells $locked
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

set rpt $build/3_repair
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
write_stage_report 3_repair
write_change_report 3_repair

check_supplies
save_stage 3_repair
