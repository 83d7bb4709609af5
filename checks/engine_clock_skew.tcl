# Latency of the engine's clock tree at the registers and at the SRAM clock pins, at the
# slow and fast corners, from a stage database and its parasitics.
source flow/common/setup.tcl
source flow/engine/settings.tcl

set skew_limit_ps 100.0
set lead_range_ps {40.0 80.0}

load_stage_corners $::env(CHECK_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    }
    set parasitics spef
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "parasitics $parasitics"

# registers are clock pins of flops; clock gates and macros are kept apart
set registers {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams [sta::db_to_sta_pin [$inst findITerm $sram_clock_pin]]
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        lappend registers [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
}
if {[llength $registers] < 1000 || [llength $srams] != 19} {
    error "found [llength $registers] registers and [llength $srams] SRAMs"
}

set misses {}
foreach corner {slow fast} {
    foreach {kind pins} [list registers $registers srams $srams] {
        set times [lmap pin $pins {clock_arrival $pin $corner}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures $corner $kind [list $low $high $mean]
        puts [format "%s_%s_min_ps %.1f" $kind $corner $low]
        puts [format "%s_%s_max_ps %.1f" $kind $corner $high]
        puts [format "%s_%s_mean_ps %.1f" $kind $corner $mean]
    }
    lassign [dict get $figures $corner registers] low high mean
    set skew [expr {$high - $low}]
    puts [format "register_skew_%s_ps %.1f" $corner $skew]
    if {$skew > $skew_limit_ps} {
        lappend misses register_skew_${corner}_ps
    }
    set lead [expr {$mean - [lindex [dict get $figures $corner srams] 2]}]
    puts [format "sram_lead_%s_ps %.1f" $corner $lead]
}
set lead [expr {[lindex [dict get $figures slow registers] 2] - [lindex [dict get $figures slow srams] 2]}]
lassign $lead_range_ps least most
if {$lead < $least || $lead > $most} {
    lappend misses sram_lead_slow_ps
}

if {[llength $misses]} {
    puts "misses [join $misses]"
    exit 1
}
puts "misses none"
