source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 2_5_scan_swap
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/cluster/queries.tcl
keep_long_nets_high $long_net_ports $long_net_layers
keep_long_nets_high $stream_ports $stream_net_layers

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [spine_span $engine_master] spine_bottom spine_top
set halo [ord::microns_to_dbu $engine_halo]

# The top's own logic is fenced into the spine and kept out of the margins along the die's edges. Taps and engines
# stay where they are.
set spine [odb::dbRegion_create $block spine]
$spine setRegionType EXCLUSIVE
odb::dbBox_create $spine [$die xMin] [expr {$spine_bottom + $halo}] [$die xMax] [expr {$spine_top - $halo}]
set spine_group [odb::dbGroup_create $spine spine]
set fenced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    $spine_group addInst $inst
    incr fenced
}
puts "fenced $fenced cells into the spine"

global_placement -timing_driven -density $place_density

# The fence holds for global placement alone. Repair and legalization keep every cell outside the group out of it,
# which would push the repeaters of the long scan nets into the margins.
odb::dbGroup_destroy $spine_group
odb::dbRegion_destroy $spine

save_stage 3_1_global_place
