# stream repeaters
# Every stream net climbs its channel through a port cell in the bottom margin and a repeater in each band. These are
# four inverters, so the climb keeps its polarity at the delay of two buffers. Repeaters of a group take the order of
# their pins, row by row across each band, so that the climbs do not cross. All of them and the nets between them are
# left alone by the repairs, and the bands are fenced, so that no other cell is legalized into them.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster $stream_repeater]
if {[llength $stream_band_heights] % 2 != 1} {
    error "a climb needs an even number of inverters, and the port cell makes one"
}
set row_height [ord::microns_to_dbu 0.27]
set halo [ord::microns_to_dbu $engine_halo]

proc repeater_spot {left right bottom index count rows} {
    set columns [expr {($count + $rows - 1) / $rows}]
    set column [expr {$index / $rows}]
    set x [expr {$left + ($right - $left) * ($column + 0.5) / $columns}]
    set y [expr {$bottom + ($index % $rows) * [ord::microns_to_dbu 0.27]}]
    list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns $y]
}

set held_cells {}
set held_nets {}
dict for {channel ports} [stream_groups $stream_ports $stream_channels] {
    lassign [channel_span $engine_master $channel] left right
    set inner_left [expr {$left + $halo}]
    set inner_right [expr {$right - $halo}]
    set levels {}
    foreach band [repeater_bands] {
        if {[lindex $band 0] == $channel} { lappend levels [lindex $band 2] }
    }

    set ordered [lsort -integer -index 1 [lmap port $ports {
        list $port [lindex [[$block findBTerm $port] getFirstPinLocation] 1]
    }]]
    set count [llength $ordered]
    set index 0
    foreach entry $ordered {
        set port [lindex $entry 0]
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set buffers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
            error "$port has no single port buffer"
        }
        set port_buffer [lindex $buffers 0]
        $port_buffer swapMaster $repeater
        set pin_x [lindex [$bterm getFirstPinLocation] 1]
        $port_buffer setLocation $pin_x [expr {$row_height * ($index % $stream_margin_rows)}]
        $port_buffer setPlacementStatus PLACED
        lappend held_cells [$port_buffer getName]
        lappend held_nets [$net getName]
        set name [regsub -all {[][]} $port _]

        if {[$bterm getIoType] eq "INPUT"} {
            set driven [[$port_buffer findITerm Y] getNet]
            set level 0
            foreach bottom $levels {
                set spot [repeater_spot $inner_left $inner_right $bottom $index $count $stream_band_rows]
                set inst [insert_buffer -buffer_cell $stream_buffer -net [get_nets [$driven getName]] -location $spot \
                    -buffer_name ${name}_climb$level -net_name ${name}_climb$level]
                set inst [$block findInst [get_full_name $inst]]
                $inst swapMaster $repeater
                lappend held_cells [$inst getName]
                lappend held_nets [[[$inst findITerm A] getNet] getName]
                set driven [[$inst findITerm Y] getNet]
                incr level
            }
        } else {
            set load [$port_buffer findITerm A]
            set level 0
            foreach bottom $levels {
                set spot [repeater_spot $inner_left $inner_right $bottom $index $count $stream_band_rows]
                set inst [insert_buffer -buffer_cell $stream_buffer -load_pins [sta::db_to_sta_pin $load] -location $spot \
                    -buffer_name ${name}_climb$level -net_name ${name}_climb$level]
                set inst [$block findInst [get_full_name $inst]]
                $inst swapMaster $repeater
                lappend held_cells [$inst getName]
                set load [$inst findITerm A]
                lappend held_nets [[[$inst findITerm Y] getNet] getName]
                incr level
            }
        }
        incr index
    }
}

lassign [hold_stream_climbs $stream_ports] cells nets
puts "stream climbs: [llength $cells] cells and [llength $nets] nets held"
if {[lsort $cells] ne [lsort $held_cells] || [lsort $nets] ne [lsort $held_nets]} {
    error "the climbs found from the ports differ from the cells and nets that were put in"
}

fence_stream_bands $stream_ports
