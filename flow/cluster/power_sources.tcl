source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 2_4_power_grid

# Bumps stand on the M9 straps, one for each supply every bump pitch in both directions, with VSS half a pitch off
# VDD in both. The rows start a quarter pitch in, so that each supply has as many rows as the die's height holds. A
# bump's pad joins its strap over the pad's whole size, so the sign-off configuration gets a row of strap-wide points
# along the strap under each pad. The drop estimate reads each bump as one source of the pad's size.
set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set toml [open $build/power_sources.toml w]
foreach net_name {VDD VSS} shift {0.0 0.5} {
    set centres {}
    set strap_width 0.0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$die getDY] / 2} continue
            lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set strap_width [ord::dbu_to_microns [$box getDX]]
        }
    }
    set centres [lsort -real -unique $centres]
    set bumps {}
    set next [expr {$bump_pitch * $shift}]
    foreach x $centres {
        if {$x < $next} continue
        for {set y [expr {$bump_pitch * (0.25 + $shift)}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
            lappend bumps [list $x $y]
        }
        set next [expr {$next + $bump_pitch}]
    }
    set per_pad [expr {int($bump_size / $strap_width)}]
    set points {}
    foreach bump $bumps {
        lassign $bump x y
        for {set k 0} {$k < $per_pad} {incr k} {
            set offset [expr {($k - ($per_pad - 1) / 2.0) * $strap_width}]
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
    }
    set vsrc [open $build/power_sources_$net_name.vsrc w]
    foreach bump $bumps {
        lassign $bump x y
        puts $vsrc "$x, $y, $bump_size, [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]"
    }
    close $vsrc
    puts $toml "sources.$net_name = \["
    for {set k 0} {$k < [llength $points]} {incr k $per_pad} {
        puts $toml "    [join [lrange $points $k [expr {$k + $per_pad - 1}]] {, }],"
    }
    puts $toml "\]"
}
close $toml
