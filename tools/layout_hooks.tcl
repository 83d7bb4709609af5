# The tree builder's limits on skew and slew at the registers, and no copies of gates
# in the clock network, so that the engine's root gate stays one cell at the root.
proc build_clock_tree {max_skew max_slew args} {
    clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -no_gate_clones {*}$args
}

# Routing layers for a set of nets, which the router's estimates, repair and routing all keep to.
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
