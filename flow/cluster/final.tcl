source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster/queries.tcl

load_stage_corners $::env(FINAL_FROM)

# Every row is filled, since the kit's rules want continuous wells and implants.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
set name $::env(FINAL_STAGE)
drop_stream_fence
save_stage $name
write_verilog -remove_cells $physical_cells $build/$name.v

set rpt $build/$name
drt::check_drc -output_file $rpt.drc
set file [open $rpt.drc]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
report_wire_length -summary -detailed_route

# the reset path's nets with their rule and wire on each layer
set report [open $rpt.reset w]
foreach net [reset_path_nets $reset_port $reset_sync_pin] {
    set rule [$net getNonDefaultRule]
    set lengths [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    set row [list [$net getName] rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]]
    foreach layer [lsort [dict keys $lengths]] {
        lappend row $layer [format %.1f [ord::dbu_to_microns [dict get $lengths $layer]]]
    }
    puts $report $row
}
close $report

# timing on extracted parasitics, one file for each corner
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $rpt.spef
foreach corner {slow fast} {
    read_spef -corner $corner $rpt.spef
}
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
report_checks -path_delay min -scenes fast -through [get_pins u_engine*/*] -group_path_count 10 -format end -digits 1 \
    > $rpt.boundary
report_checks -path_delay max -scenes slow -through [get_pins u_engine*/*] -group_path_count 10 -format end -digits 1 \
    >> $rpt.boundary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.limits
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -violators >> $rpt.limits
set_case_analysis 0 [get_ports $case_ports]
write_stream_pieces $rpt.streams $stream_ports -detailed_route $stream_span_max
write_stage_report $name
write_engine_balance $rpt\_balance.rpt $engine_master $engine_clock_pin [engine_corner_libs $engine_master] 0
set report [open $rpt.rpt a]
puts $report "drc_markers $markers"
close $report
report_design_area
