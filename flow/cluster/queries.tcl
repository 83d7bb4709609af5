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

# The lower row's channel after upright engine number index, from west to east, as its left and right edge in
# database units.
proc channel_span {engine_master index} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $engine_master && [$inst getOrient] eq "R0"} {
            lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set edges [lsort -integer -index 0 $edges]
    if {$index < 0 || $index + 1 >= [llength $edges]} {
        error "no channel $index between [llength $edges] upright engines"
    }
    list [lindex $edges $index 1] [lindex $edges [expr {$index + 1}] 0]
}

# The repeater bands of the lower row's inner channels, each as its channel and its box in database units, whole rows
# high and the channel wide, from settings.tcl.
proc repeater_bands {} {
    set row_height [ord::microns_to_dbu 0.27]
    set bands {}
    foreach channel $::stream_channels {
        lassign [channel_span $::engine_master $channel] left right
        foreach height $::stream_band_heights {
            set middle [ord::microns_to_dbu $height]
            set low [expr {$row_height * round(($middle - $::stream_band_rows * $row_height / 2.0) / $row_height)}]
            lappend bands [list $channel $left $low $right [expr {$low + $::stream_band_rows * $row_height}]]
        }
    }
    return $bands
}

# The stream ports in bus order, split into one group for each channel.
proc stream_groups {patterns channels} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    set size [expr {([llength $names] + [llength $channels] - 1) / [llength $channels]}]
    set groups {}
    set first 0
    foreach channel $channels {
        dict set groups $channel [lrange $names $first [expr {$first + $size - 1}]]
        incr first $size
    }
    return $groups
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
    keep_nets_on_layers $layers [get_nets $names]
    return [llength $names]
}

# The port cell and climb repeaters of each stream port, and the nets between them, which no repair may change. A
# session's dont-touch marks are not kept in the database, so every stage marks them again. Once legalized, the cells
# are fixed where they stand.
proc hold_stream_climbs {ports {fix 0}} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach port [get_ports $ports] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        lappend nets [$net getName]
        if {[$bterm getIoType] eq "INPUT"} {
            set inst [[lindex [$net getITerms] 0] getInst]
            lappend cells [$inst getName]
            while 1 {
                set net [[$inst findITerm Y] getNet]
                set loads [$net getITerms]
                if {[llength $loads] != 2} break
                set next [lsearch -inline -not -exact [lmap iterm $loads { $iterm getInst }] $inst]
                if {![string match *_climb* [$next getName]]} break
                lappend nets [$net getName]
                lappend cells [$next getName]
                set inst $next
            }
        } else {
            set inst [[$net getFirstOutput] getInst]
            lappend cells [$inst getName]
            while 1 {
                set net [[$inst findITerm A] getNet]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
                set next [$driver getInst]
                if {![string match *_climb* [$next getName]]} break
                lappend nets [$net getName]
                lappend cells [$next getName]
                set inst $next
            }
        }
    }
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
    if {$fix} {
        foreach name $cells { [$block findInst $name] setPlacementStatus FIRM }
    }
    list $cells $nets
}

# Each net of the streams' port chains with its routed length and the worst slew at its loads, the longest and the
# slowest first. Fails where a piece of a climb is longer than the span that the channels are cut for. The pieces
# beyond the climbs lie in the spine, where the repairs hold them to the slew limit.
proc write_stream_pieces {file_name ports kind span_max} {
    set climb_nets [lindex [hold_stream_climbs $ports] 1]
    set names {}
    foreach port [get_ports $ports] {
        foreach net [port_chain_nets [get_full_name $port]] { lappend names [$net getName] }
    }
    set lengths_file [file rootname $file_name].lengths
    report_wire_length -net [get_nets $names] $kind -file $lengths_file
    set lengths {}
    set text [read [set file [open $lengths_file]]]
    close $file
    foreach line [split $text "\n"] {
        if {[regexp {^\S+: (\S+) ([0-9.]+) [0-9]+} $line -> name length]} { dict set lengths $name $length }
    }
    set rows {}
    foreach name $names {
        if {![dict exists $lengths $name]} { error "no routed length for stream net $name" }
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        foreach port [get_ports -quiet -of_objects [get_nets $name] -filter "direction == output"] {
            set slew [expr {max($slew, [get_property $port slew_max])}]
        }
        lappend rows [list $name [dict get $lengths $name] $slew]
    }
    set by_length [lsort -real -decreasing -index 1 $rows]
    set by_slew [lsort -real -decreasing -index 2 $rows]
    set held {}
    foreach name $climb_nets { dict set held $name 1 }
    set climbs [lmap row $by_length { expr {[dict exists $held [lindex $row 0]] ? $row : [continue]} }]
    if {[llength $climbs] != [llength $climb_nets]} {
        error "[llength $climbs] of [llength $climb_nets] climb nets have a routed length"
    }
    set over [llength [lmap row $climbs { expr {[lindex $row 1] > $span_max ? $row : [continue]} }]]
    set report [open $file_name w]
    puts $report "stream_nets [llength $rows]"
    lassign [lindex $by_length 0] name length slew
    puts $report [format "longest_piece_um %.1f %s slew_ps %.1f" $length $name $slew]
    lassign [lindex $by_slew 0] name length slew
    puts $report [format "worst_slew_ps %.1f %s length_um %.1f" $slew $name $length]
    lassign [lindex $climbs 0] name length slew
    puts $report [format "longest_climb_piece_um %.1f %s slew_ps %.1f" $length $name $slew]
    puts $report "climb_pieces [llength $climbs]"
    puts $report "climb_pieces_over_${span_max}_um $over"
    foreach row [lrange $by_length 0 19] {
        puts $report [format "%-40s %8.1f um %8.1f ps" {*}$row]
    }
    close $report
    if {$over} {
        error "$over climb pieces are longer than $span_max um, the longest [lindex $climbs 0 0] at [lindex $climbs 0 1] um"
    }
}

# A fence over the repeater bands that holds the climb repeaters, so that legalization puts no other cell there. The
# final stage takes it out of the database, since OpenROAD's placement check stops on it.
proc fence_stream_bands {ports} {
    set block [ord::get_db_block]
    set fence [odb::dbRegion_create $block stream_bands]
    $fence setRegionType EXCLUSIVE
    foreach band [repeater_bands] {
        lassign $band channel left low right high
        odb::dbBox_create $fence $left $low $right $high
    }
    set group [odb::dbGroup_create $fence stream_bands]
    foreach name [lindex [hold_stream_climbs $ports] 0] {
        if {[string match *_climb* $name]} { $group addInst [$block findInst $name] }
    }
}

proc drop_stream_fence {} {
    set block [ord::get_db_block]
    set group [$block findGroup stream_bands]
    if {$group ne "NULL"} { odb::dbGroup_destroy $group }
    set fence [$block findRegion stream_bands]
    if {$fence ne "NULL"} { odb::dbRegion_destroy $fence }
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

# Clock tree latency inside the engine, midway between the shortest and longest clock tree path of its timing view at
# the smallest input slew, in the library's time unit.
proc engine_internal_latency {lib_file} {
    set text [read [set file [open $lib_file]]]
    close $file
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $type;\\s*cell_rise\\(\[^)\]*\\)\\s*.\\s*values\\(.(\[-0-9.\]+)"
        if {![regexp $pattern $text -> value]} {
            error "$lib_file has no $type"
        }
        lappend times $value
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Clock arrival at the engines' clock pins, with their internal latency, against the mean of the top's registers, at
# each corner. Fails where any engine is further off than a limit above 0.
proc write_engine_balance {file_name engine_master pin_name corner_libs limit} {
    set block [ord::get_db_block]
    set report [open $file_name w]
    set worst 0.0
    foreach {corner lib_file} $corner_libs {
        set internal [engine_internal_latency $lib_file]
        set top [mean_clock_arrival clk $corner]
        puts $report [format "top_latency_%s_ps %.1f" $corner $top]
        puts $report [format "engine_internal_%s_ps %.1f" $corner $internal]
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {[[$inst getMaster] getName] ne $engine_master} continue
            set pin [sta::db_to_sta_pin [$inst findITerm $pin_name]]
            set arrival [clock_arrival $pin $corner]
            set offset [expr {$arrival + $internal - $top}]
            set worst [expr {max($worst, abs($offset))}]
            puts $report [format "%s_pin_%s_ps %.1f offset %.1f" [$inst getName] $corner $arrival $offset]
        }
    }
    puts $report [format "engine_offset_worst_ps %.1f" $worst]
    close $report
    if {$limit > 0 && $worst > $limit} {
        error [format "an engine's registers are %.1f ps off the top's, over %.1f" $worst $limit]
    }
}

# Sinks behind each of the given clock gates, so that a step can be shown to leave the gating as it was.
proc gated_sinks {gates} {
    set sinks {}
    foreach gate $gates {
        set net [[[[ord::get_db_block] findInst [get_full_name $gate]] findITerm GCLK] getNet]
        set loads {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    lappend loads [$inst getName]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        dict set sinks [get_full_name $gate] [lsort $loads]
    }
    return $sinks
}

# the engine's timing view of each corner, as the session read it
proc engine_corner_libs {engine_master} {
    set libs {}
    foreach {corner variable} {slow SLOW_LIBS fast FAST_LIBS} {
        set file [lsearch -inline -glob $::env($variable) *${engine_master}_$corner.lib]
        if {$file eq ""} { error "no $corner view of $engine_master in $variable" }
        dict set libs $corner $file
    }
    return $libs
}

# The flop or port that drives a pin, through buffers.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|HB)} $master]} { error "[$inst getName] ($master) stands in a scan path" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The flops of one chain in order, from its scan input port.
proc chain_order {port flops} {
    set block [ord::get_db_block]
    set next {}
    foreach name $flops {
        dict set next [scan_source [[$block findInst $name] findITerm SI]] $name
    }
    set order {}
    set name $port
    while {[dict exists $next $name]} {
        set name [dict get $next $name]
        lappend order $name
    }
    if {[llength $order] != [llength $flops]} {
        error "chain from $port holds [llength $order] of [llength $flops] flops"
    }
    return $order
}

# Removes a buffer that drives nothing, and in turn the buffers that fed only it.
proc remove_unloaded_buffers {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { remove_unloaded_buffers $input }
}

# Repair takes out a port's buffer where it gains nothing by it, but every input that switches must keep one. A bare
# input gets its buffer back, to be placed by the next legalization.
proc restore_input_buffers {cell} {
    set count 0
    foreach port [get_ports [all_inputs]] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set name [regsub -all {[][]} [get_full_name $port] _]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name ${name}_buffer \
            -net_name ${name}_buffered
        incr count
    }
    return $count
}

# The nets from the reset port through its buffers and hold buffers to the synchronizer's first stage, in order. Fails
# where a net of the path has more than one load or a cell on it is no buffer.
proc reset_path_nets {port sync_pin} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set nets {}
    while {[llength $nets] < 64} {
        lappend nets $net
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { error "reset path: [$net getName] has [llength $loads] loads" }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {"[$inst getName]/[[$load getMTerm] getName]" eq $sync_pin} { return $nets }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { error "reset path: [$inst getName] is no buffer" }
        set net [[$inst findITerm Y] getNet]
    }
    error "reset path: no synchronizer within 64 nets of $port"
}

# The reset path's nets that climb the lower row, between the upright engines' lower and upper edges, take the quiet
# rule and keep to the climb's layers. The rule stays in the database, which the routers read, but the layers hold for
# one session, so every routing stage gives both again, and a net that a repair has split off takes them there too.
# A buffer that repair puts at the climb's foot leaves the rule on the short net that now feeds it, which loses it here.
proc quiet_reset_climb {port sync_pin rule spacing layers} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $rule] eq "NULL"} {
        create_ndr -name $rule -spacing $spacing
    }
    set quiet [$block findNonDefaultRule $rule]
    set bottom [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::engine_master && [$inst getOrient] eq "R0"} {
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    set top [lindex [spine_span $::engine_master] 0]
    set names {}
    foreach net [reset_path_nets $port $sync_pin] {
        set box [$net getTermBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
            if {[$net getNonDefaultRule] eq $quiet} { $net setNonDefaultRule NULL }
            continue
        }
        assign_ndr -ndr $rule -net [$net getName]
        lappend names [$net getName]
    }
    if {![llength $names]} { error "no net of the reset path climbs the lower row" }
    keep_nets_on_layers $layers [get_nets $names]
    return $names
}
