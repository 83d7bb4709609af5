source flow/common/setup.tcl
source flow/cluster/settings.tcl

# The model session's libraries and database at one corner (LATENCY_CORNER: slow, typical or fast), but
# with the functional constraints as they stand, so that the clock ports keep their driving cell as in
# sign-off.
set corner $::env(LATENCY_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc constraints/cluster_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics
# A named file (sign-off's extraction of the same layout) replaces the session's own extraction.
if {$::env(LATENCY_SPEF) ne ""} {
    set spef $::env(LATENCY_SPEF)
} else {
    set spef $build/${design}_$corner.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

foreach clock {clk pclk} {
    puts "latency_${clock}_${corner}_ps [format %.1f [mean_clock_arrival $clock]]"
}
