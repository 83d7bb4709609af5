source flow/common/setup.tcl
source flow/cluster/settings.tcl

# One corner a session, with the engines' views of the same corner. With several corners
# loaded, every view would get the slow corner's clock-to-output and hide hold misses
# at the level above.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The constraints have no set_driving_cell, which the model would count into every arc
# from the clock ports.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set views $::env(VIEW_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

report_clock_latency
foreach clock {clk pclk} {
    puts "latency_${clock}_${corner}_ps [format %.1f [mean_clock_arrival $clock]]"
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
