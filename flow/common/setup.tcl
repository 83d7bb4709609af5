set build $::env(BUILD)

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_libraries
}

proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc read_constraints {} {
    read_sdc $::env(ENGINE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# every supply pin of every instance on its net
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

# Stages from the clock tree on time the slow corner for setup and the fast one for
# hold in one session. The SRAMs have one typical view, which serves both.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc load_stage_corners {name} {
    read_corner_libraries
    read_db $::build/$name.odb
}

# the clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

# figures of a stage behind the clock tree: setup at the slow corner, hold at the fast one
proc write_stage_report {name} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set report [open $::build/$name.rpt w]
    puts $report "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
    puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
    puts $report "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
    puts $report "hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
    foreach corner {slow fast} {
        puts $report "latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]"
    }
    puts $report "cells $cells"
    puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
    close $report
}
