# Lower and upper edge of the spine in database units, between the tops of the upright engines and the bottoms of the
# mirrored ones.
proc spine_span {engine_master} {
    set block [ord::get_db_block]
    set bottom [[$block getDieArea] yMin]
    set top [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $engine_master} continue
        if {[$inst getOrient] eq "R0"} {
            set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
        } else {
            set top [expr {min($top, [[$inst getBBox] yMin])}]
        }
    }
    list $bottom $top
}

# The nets from a port through its chain of buffers and inverters, up to the first other cell or block pin.
proc port_chain_nets {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set nets {}
    while {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
            if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock]} continue
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { set next [[lindex $outputs 0] getNet] }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { set next [[lindex $inputs 0] getNet] }
        }
        set net $next
    }
    return $nets
}

# The streams cross the engines and the scan chains run the length of the spine, so their nets keep to the upper
# layers, in estimates too. Nets behind buffers that a later step adds take the same layers.
proc keep_long_nets_high {ports layers} {
    set names {}
    foreach port [get_ports $ports] {
        foreach net [port_chain_nets [get_full_name $port]] {
            lappend names [$net getName]
        }
    }
    set_net_routing -layers $layers [get_nets $names]
    return [llength $names]
}

# Gives the nets of the ports' chains a wider rule. A rule read with the database is not seen by the estimates, so each
# session makes its own copy under a new name and moves the nets onto it.
proc widen_port_nets {ports rule width spacing} {
    set block [ord::get_db_block]
    set copy 0
    while {[$block findNonDefaultRule $rule$copy] ne "NULL"} {
        incr copy
    }
    create_ndr -name $rule$copy -width $width -spacing $spacing
    set count 0
    foreach port [get_ports $ports] {
        foreach net [port_chain_nets [get_full_name $port]] {
            assign_ndr -ndr $rule$copy -net [$net getName]
            incr count
        }
    }
    return $count
}

# Registers and input ports in the logic cone that drives a net, up to a depth of gates.
proc cone_sources {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]]} {
            lappend found [$driver getName]
        } elseif {$depth > 0} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[cone_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}
