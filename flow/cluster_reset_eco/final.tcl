# The spliced DEF becomes the reset ECO's database, with the checks and reports of the
# cluster's final stage on it.
source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster_reset_eco/settings.tcl

read_corner_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/2_splice.def
check_placement -verbose
check_supplies

set name 3_final
save_stage $name
write_verilog -remove_cells $physical_cells $build/$name.v

set rpt $build/$name
drt::check_drc -output_file $rpt.drc
set file [open $rpt.drc]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "drc_markers $markers"

# the reset path and the top's worst paths on the flow's extraction
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $rpt.spef
foreach corner {slow fast} {
    read_spef -corner $corner $rpt.spef
}
report_checks -path_delay max -through [get_nets $reset_nets] -fields {slew cap} -digits 3 > $rpt.reset_paths
report_checks -path_delay min -through [get_nets $reset_nets] -fields {slew cap} -digits 3 >> $rpt.reset_paths
report_net -digits 3 {*}$reset_nets >> $rpt.reset_paths
report_checks -path_delay max -group_path_count 5 -format end -digits 4 > $rpt.paths
report_checks -path_delay min -group_path_count 5 -format end -digits 4 >> $rpt.paths
report_check_types -max_slew -max_capacitance -violators > $rpt.limits
write_stage_report $name
set report [open $rpt.rpt a]
puts $report "drc_markers $markers"
close $report
