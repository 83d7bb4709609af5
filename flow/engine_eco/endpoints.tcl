source flow/common/setup.tcl
source flow/engine/settings.tcl

# worst setup slack at the slow corner of each group of the changed registers' ends, with
# every net estimated from placement, on one stage of the ECO or on the signed-off layout
read_corner_libraries
read_db $::env(ENDPOINT_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(ENDPOINT_REPORT) w]
foreach group $::env(ENDPOINT_GROUPS) {
    set worst {}
    foreach path [find_timing_paths -to [get_pins $group/D] -path_delay max -sort_by_slack -group_path_count 1 -corner slow] {
        set worst [get_property $path slack]
    }
    puts $report "$group [format %.1f $worst]"
}
close $report
