source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 2_2_macros

# Pin order along the north edge, west to east. This order is part of the engine's
# interface to the top: the load bus lies west of the clock, the result bus east of it,
# and each scan chain's ports sit at the end of the half that the chain covers.
set pin_order {
    scan_in[0] scan_out[0]
    test_mode scan_en
    ld_valid ld_ready ld_data
    clk rst_n
    cmd_start cfg_iterations cfg_kappa
    sts_busy sts_done sts_zero_norm
    res_valid res_ready res_data
    scan_out[1] scan_in[1]
}

set block [ord::get_db_block]
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}

set ports {}
foreach name $pin_order {
    if {$name in $signal_ports} {
        lappend ports $name
        continue
    }
    set bits {}
    foreach port $signal_ports {
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "port $name not found"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
}
if {[llength $ports] != [llength $signal_ports]} {
    error "the pin order names [llength $ports] of [llength $signal_ports] signal ports"
}

# even spacing across the core, on M5 tracks
set die [$block getDieArea]
set core [$block getCoreArea]
set top [ord::dbu_to_microns [$die yMax]]
set west [expr {[ord::dbu_to_microns [$core xMin]] + $pin_edge_margin}]
set east [expr {[ord::dbu_to_microns [$core xMax]] - $pin_edge_margin}]
set pitch [expr {($east - $west) / ([llength $ports] - 1)}]
set track 0.048
set x $west
foreach port $ports {
    set on_track [expr {0.012 + $track * round(($x - 0.012) / $track)}]
    place_pin -pin_name $port -layer $pin_layer -location [list $on_track $top] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

save_stage 2_3_pins
