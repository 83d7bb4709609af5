source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master pattern} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

proc snap {value grid} {
    expr {$grid * floor($value / $grid + 1e-6)}
}

# The SRAM pins lie on the left edge. A band is a row of pairs: the west macro is
# mirrored (MY) and the east one upright (R0), so both pin edges face the channel
# between them. Backs of neighbouring pairs abut. An odd last macro gets a channel
# of its own on its west side.
proc place_band {macros x y} {
    set width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i 2} {
        set west [lindex $macros $i]
        if {$i + 1 < $count} {
            set east [lindex $macros [expr {$i + 1}]]
            place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
            set x [snap [expr {$x + $width + $::macro_channel}] 0.432]
            place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0 -exact
            set x [expr {$x + $width}]
        } else {
            set x [snap [expr {$x + $::macro_channel}] 0.432]
            place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0 -exact
            set x [expr {$x + $width}]
        }
    }
    return $x
}

# The bands and the exponent macro east of them are centred in the core.
set links [macros_of $sram_master $link_pattern]
set exponent [lindex [macros_of $exponent_master *] 0]
set sram_width [ord::dbu_to_microns [[[lindex $links 0] getMaster] getWidth]]
set exponent_width [ord::dbu_to_microns [[$exponent getMaster] getWidth]]
set band_count [llength $links]
set band_width [expr {$band_count * $sram_width + (($band_count + 1) / 2) * $macro_channel}]
set total_width [expr {$band_width + $macro_channel + $exponent_width}]
set band_west [snap [expr {($core_left + $core_right - $total_width) / 2}] 0.432]

# link band along the south edge of the core
set link_top [expr {$core_bottom + [ord::dbu_to_microns [[[lindex $links 0] getMaster] getHeight]]}]
place_band $links $band_west $core_bottom

# spinor band below the port strip, r then x then Dr
set spinors {}
foreach pattern $spinor_order {
    foreach inst [macros_of $sram_master $pattern] {
        if {$inst ni $spinors && $inst ni $links} {
            lappend spinors $inst
        }
    }
}
if {[llength $links] != 9 || [llength $spinors] != 9 || $exponent eq ""} {
    error "expected nine link macros, nine spinor macros and one exponent macro"
}
set spinor_height [ord::dbu_to_microns [[[lindex $spinors 0] getMaster] getHeight]]
set spinor_bottom [snap [expr {$core_top - $port_strip - $spinor_height}] 2.16]
set band_east [place_band $spinors $band_west $spinor_bottom]

# The exponent macro stands in the datapath just east of the bands, with its pin edge
# facing west across a channel of the same width, toward the rescaling logic.
set exponent_height [ord::dbu_to_microns [[$exponent getMaster] getHeight]]
set exponent_x [snap [expr {$band_east + $macro_channel}] 0.432]
set exponent_y [snap [expr {($link_top + $spinor_bottom - $exponent_height) / 2}] 2.16]
place_macro -macro_name [$exponent getName] -location [list $exponent_x $exponent_y] -orientation R0 -exact

# every SRAM found and placed, and fixed
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "macro [$inst getName] was not placed"
        }
        $inst setPlacementStatus FIRM
        incr placed
    }
}
puts "placed $placed macros"

save_stage 2_2_macros
