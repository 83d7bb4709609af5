source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 3_3_repair
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose

# slow-corner timing of the placed engine, ideal clocks
estimate_parasitics -placement
set rpt $build/3_4_detail_place
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $rpt.paths

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set report [open $rpt.rpt w]
puts $report "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $report "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts $report "cells $cells"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $report
report_design_area

check_supplies
save_stage 3_4_detail_place
