source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl
load_stage 2_1_floorplan

# spine between the rows of engines
set block [ord::get_db_block]
lassign [lmap edge [spine_span $engine_master] { ord::dbu_to_microns $edge }] spine_bottom spine_top
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]

# Each stream group stands under its channel and climbs it to the spine.
dict for {channel ports} [stream_groups $stream_ports $stream_channels] {
    lassign [lmap edge [channel_span $engine_master $channel] { ord::dbu_to_microns $edge }] left right
    set_io_pin_constraint -pin_names [get_ports $ports] \
        -region bottom:[expr {$left - $stream_pin_reach}]-[expr {$right + $stream_pin_reach}]
}

# clk and rst_n enter under the middle channel, which leads straight to the spine's centre
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:[expr {$centre - 4}]-[expr {$centre + 4}]

# APB, interrupt and test ports face the spine's west end
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$spine_bottom-$spine_top

# The power grid stage lays M6 and M7 straps out to the die's edge, a supply every half pitch from a quarter pitch on.
# Pins on those layers keep clear of them, since the router can move neither and left shorts at every crossing.
set excluded {}
foreach {layer width pitch} [concat $spine_straps $mesh_straps] {
    if {$layer ni [list $pin_hor_layer {*}$pin_ver_layers]} continue
    set side [expr {$layer eq $pin_hor_layer ? "left" : "bottom"}]
    set reach [expr {$layer eq $pin_hor_layer ? [ord::dbu_to_microns [[$block getDieArea] yMax]] : 2 * $centre}]
    for {set middle [expr {$pitch / 4}]} {$middle < $reach} {set middle [expr {$middle + $pitch / 2}]} {
        set low [expr {$middle - $width / 2 - $strap_clearance}]
        set high [expr {$middle + $width / 2 + $strap_clearance}]
        lappend excluded -exclude [format "%s:%.3f-%.3f" $side [expr {max($low, 0.0)}] $high]
    }
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layers -min_distance $pin_min_tracks -min_distance_in_tracks {*}$excluded

save_stage 2_2_pins
