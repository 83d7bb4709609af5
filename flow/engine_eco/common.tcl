source $::env(ECO_HOOKS)

# cells of the signed-off layout, by name: master and placement status
proc read_start_cells {} {
    set cells [dict create]
    set file [open $::build/start_cells.txt]
    while {[gets $file line] >= 0} {
        lassign [split $line " "] name master status
        dict set cells $name [list $master $status]
    }
    close $file
    return $cells
}

# Start cells of the same master are locked, so that only new and resized cells move.
proc lock_start_cells {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Cells that the ECO brings get room beside them, because they land where the rescaling
# unit's wires are already dense.
proc pad_new_cells {cells sites} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} {
        set_placement_padding -instances [get_cells $names] -left $sites -right $sites
    }
    return [llength $names]
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# cells added, removed and resized against the signed-off layout, and moved start cells
proc write_change_report {stage} {
    set cells [read_start_cells]
    set added 0
    set resized 0
    set moved 0
    set present [dict create]
    set start_places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::filler_cells} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $cells $name]} {
            incr added
        } elseif {[lindex [dict get $cells $name] 0] ne $master} {
            incr resized
        }
    }
    set removed 0
    dict for {name entry} $cells {
        if {![dict exists $present $name]} {
            incr removed
        }
    }
    set total [dict size $cells]
    set report [open $::build/$stage.changes w]
    puts $report "start_instances $total"
    puts $report "added $added"
    puts $report "removed $removed"
    puts $report "resized $resized"
    puts $report "changed_pct [format %.2f [expr {100.0 * ($added + $removed + $resized) / $total}]]"
    close $report
}

# start cells that are unchanged keep their size through repair
proc hold_start_cells {cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}

proc release_cells {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
