source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 2_4_power_grid

# Bumps stand on the M9 straps, one for each supply every bump pitch in both directions, with VSS half a pitch off
# VDD. The [power] sources of the sign-off configuration are the lines of the TOML file, and the drop estimate
# reads the same points as voltage sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set toml [open $build/power_sources.toml w]
foreach net_name {VDD VSS} shift {0.0 0.5} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$die getDY] / 2} continue
            lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set centres [lsort -real -unique $centres]
    set points {}
    set next [expr {$bump_pitch * $shift}]
    foreach x $centres {
        if {$x < $next} continue
        for {set y [expr {$bump_pitch * (0.5 + $shift)}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
        set next [expr {$next + $bump_pitch}]
    }
    set vsrc [open $build/power_sources_$net_name.vsrc w]
    foreach point $points {
        lassign [string map {[ "" ] "" , ""} $point] layer x y
        puts $vsrc "$x, $y, $bump_size, [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]"
    }
    close $vsrc
    puts $toml "sources.$net_name = \["
    for {set k 0} {$k < [llength $points]} {incr k 5} {
        puts $toml "    [join [lrange $points $k [expr {$k + 4}]] {, }],"
    }
    puts $toml "\]"
}
close $toml
