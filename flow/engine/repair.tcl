source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 3_2_scan_stitch
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set_opt_config -keep_sizing_vt 1
buffer_ports -buffer_cell $port_buffer
repair_design
set_opt_config -keep_sizing_vt 0
repair_timing -setup -setup_margin $setup_margin

check_supplies
save_stage 3_3_repair
