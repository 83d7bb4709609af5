# The reset path's slack and slews at SS and FF on the flow's extraction, for a database and its SPEF.
source flow/common/setup.tcl
source flow/cluster/settings.tcl
source flow/cluster_reset_eco/settings.tcl

read_corner_libraries
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
}
set out $::env(TIMING_OUT)
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -through [get_nets $reset_nets] -fields {slew cap input_pins} -digits 3 >> $out
}
report_checks -path_delay max -group_path_count 3 -format end -digits 4 >> $out
report_checks -path_delay min -group_path_count 3 -format end -digits 4 >> $out
