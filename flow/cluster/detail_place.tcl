source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 3_3_repair
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, ideal clocks
source flow/cluster/queries.tcl
puts "[keep_long_nets_high $long_net_ports $long_net_layers] nets of the scan ports on $long_net_layers"
puts "[keep_long_nets_high $stream_ports $stream_net_layers] nets of the streams on $stream_net_layers"
puts "[llength [lindex [hold_stream_climbs $stream_ports 1] 0]] cells of the stream climbs held and fixed"
puts "[widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing] nets on $wide_rule"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/3_4_detail_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/3_4_detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_4_detail_place_limits.rpt
set report [open $build/3_4_detail_place.rpt w]
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"

# The top's logic must stand in the spine. Only buffers (port buffers and repeaters) may lie outside it.
set block [ord::get_db_block]
lassign [spine_span $engine_master] spine_bottom spine_top
set cells 0
set slvt 0
set cell_area 0.0
set buffers_outside 0
set logic_outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set y [lindex [$inst getLocation] 1]
    if {$y >= $spine_bottom && $y < $spine_top} continue
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        incr buffers_outside
    } else {
        incr logic_outside
    }
}
puts $report "top_cells $cells"
puts $report "top_cell_area_um2 [format %.1f $cell_area]"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $report "buffers_outside_spine $buffers_outside"
puts $report "logic_outside_spine $logic_outside"
close $report
report_design_area
check_supplies

save_stage 3_4_detail_place
