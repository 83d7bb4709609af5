source flow/common/setup.tcl
source flow/engine/settings.tcl
source flow/engine_eco/settings.tcl
source flow/engine_eco/common.tcl

load_stage_corners 4_route

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_1_final
write_verilog -remove_cells $physical_cells $build/6_1_final.v
write_change_report 6_1_final

set rpt $build/6_1_final
drt::check_drc -output_file $rpt.drc
set file [open $rpt.drc]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
report_wire_length -summary -detailed_route

# timing on extracted parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $rpt.spef
read_spef $rpt.spef
report_clock_latency -corner slow
report_clock_latency -corner fast
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $rpt.paths
report_checks -path_delay min -group_path_count 20 -digits 1 >> $rpt.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.limits
write_stage_report 6_1_final
set report [open $rpt.rpt a]
puts $report "drc_markers $markers"
close $report
report_design_area
