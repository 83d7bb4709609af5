source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 2_6_scan_swap
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The placer's own repairs keep each cell's threshold voltage, so that SLVT comes only
# from synthesis and from setup repair on paths that need it.
set_opt_config -keep_sizing_vt 1

global_placement -timing_driven -routability_driven -density $place_density

check_supplies
save_stage 3_1_global_place
