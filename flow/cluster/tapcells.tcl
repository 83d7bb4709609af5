source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl
load_stage 2_2_pins

# The tap cell doubles as the end cap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $engine_halo -halo_width_y $engine_halo -row_min_width $row_min_width

# Cells in a channel can be reached only along it, since the engines block M1 to M6 on both sides. The short rows of
# the channels and side margins are dropped, but for the repeater bands of the lower row's inner channels, so that no
# other cell gathers there.
set block [ord::get_db_block]
set bands [lmap band [repeater_bands] { lrange $band 1 end }]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { dict lappend taps [[$inst getBBox] yMin] $inst }
}
set long_row [ord::microns_to_dbu 20.0]
set kept 0
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] >= $long_row} continue
    set in_band 0
    foreach band $bands {
        lassign $band left low right high
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $low && [$box yMax] <= $high} {
            set in_band 1
        }
    }
    if {$in_band} {
        incr kept
        continue
    }
    set left {}
    foreach inst [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
            odb::dbInst_destroy $inst
        } else {
            lappend left $inst
        }
    }
    dict set taps [$box yMin] $left
    odb::dbRow_destroy $row
    incr dropped
}
set expected [expr {[llength $bands] * $stream_band_rows}]
puts "kept $kept band rows, dropped $dropped short rows"
if {$kept != $expected} {
    error "kept $kept rows in the repeater bands, expected $expected"
}

save_stage 2_3_tapcells
