source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl
load_stage 2_1_floorplan

# spine between the rows of engines
set block [ord::get_db_block]
lassign [lmap edge [spine_span $engine_master] { ord::dbu_to_microns $edge }] spine_bottom spine_top
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]

# Both streams are centred on the south edge and climb over the engines on M7 to the spine.
set stream_low [expr {$centre - $stream_span / 2}]
set stream_high [expr {$centre + $stream_span / 2}]
set_io_pin_constraint -pin_names [get_ports $stream_ports] -region bottom:$stream_low-$stream_high

# clk and rst_n enter under the middle channel, which leads straight to the spine's centre
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:[expr {$centre - 4}]-[expr {$centre + 4}]

# APB, interrupt and test ports face the spine's west end
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$spine_bottom-$spine_top

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

save_stage 2_2_pins
