source flow/common/setup.tcl
source flow/engine/settings.tcl

# One corner a session: with several corners loaded, every view would get the slow
# corner's clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $build/6_1_final.odb

# The constraints have no set_driving_cell, which the model would count into every arc
# from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set views $::env(VIEW_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

report_clock_latency
puts "latency_${corner}_ps [format %.1f [mean_clock_arrival clk]]"
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
