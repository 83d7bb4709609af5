# Scratch session of the reset ECO: every net but the reset's named nets is held, made
# special with its wires as special wires, so that the router sees them as fixed shapes and
# can neither move nor reroute them. The named nets lose their wires, take the quiet rule
# and are routed alone. Only their new wiring is used: splice.py puts it into the
# signed-off DEF, and this session's database is thrown away.
source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster_reset_eco/settings.tcl

read_db $::env(RESET_ECO_START)
set block [ord::get_db_block]

# the named nets must be the reset path's, pin to synchronizer, each with one load
proc reset_path {block port sync_pin} {
    set net [[$block findBTerm $port] getNet]
    set path {}
    for {set step 0} {$step < 64} {incr step} {
        lappend path [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            error "reset path: [$net getName] has [llength $loads] loads"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {"[$inst getName]/[[$load getMTerm] getName]" eq $sync_pin} {
            return $path
        }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            error "reset path: [$inst getName] is no repeater"
        }
        set net [$out getNet]
    }
    error "reset path: no synchronizer within 64 nets"
}
set path [reset_path $block $reset_port $reset_sync_pin]
puts "reset path: [llength $path] nets: $path"
foreach name $reset_nets {
    if {[lsearch -exact $path $name] < 0} {
        error "$name is not on the reset path"
    }
}

# hold every other net: its wire becomes special wires of the same shapes
proc hold_net {net} {
    set wire [$net getWire]
    set count 0
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $count
}
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $reset_nets [$net getName]] >= 0} continue
    incr shapes [hold_net $net]
    incr held
}
puts "held nets: $held, with $shapes shapes"

create_ndr -name $reset_rule -spacing $reset_rule_spacing
foreach name $reset_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    assign_ndr -ndr $reset_rule -net $name
}

# scratch keep-out over the channel, from the engines' lower to their upper edge
lassign $reset_channel left right
set left_box [[$block findInst $left] getBBox]
set right_box [[$block findInst $right] getBBox]
set channel [list [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
    [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
set keepout {}
foreach layer $reset_channel_layers {
    lappend keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$channel]
}
puts "channel kept out: $channel"

set rpt $build/1_route
set_routing_layers -signal $reset_layers
global_route -congestion_iterations $congestion_iterations -verbose
foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
}
lassign [split $reset_layers -] bottom top
detailed_route -output_drc $rpt.drc -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -verbose 1

set report [open $rpt.rpt w]
foreach name $reset_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "$name has no wire after routing"
    }
    set lengths [dict create]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    puts $report "$name rule [[$net getNonDefaultRule] getName] dbu_by_layer $lengths"
}
close $report
set names [open $build/1_route.nets w]
puts $names $reset_nets
close $names
write_def $build/1_route.def
