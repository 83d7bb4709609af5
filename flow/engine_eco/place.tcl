source flow/common/setup.tcl
source flow/engine/settings.tcl
source flow/engine_eco/settings.tcl
source flow/engine_eco/common.tcl

load_stage_corners 1_netlist
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The new cells are spread among the locked start cells, in the room of the fill, and
# then legalized.
remove_fillers
set start [read_start_cells]
set locked [lock_start_cells $start]
puts "new cells padded [pad_new_cells $start $eco_padding]"
global_placement -incremental -density $place_density -routability_driven
detailed_placement
unlock_cells $locked
check_placement -verbose

# slow-corner setup and fast-corner hold before repair, the new nets estimated from placement
estimate_parasitics -placement
set rpt $build/2_place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
write_stage_report 2_place
write_change_report 2_place

check_supplies
save_stage 2_place
