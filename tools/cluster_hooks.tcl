# The router's repair also buffers nets that switching neighbours over the engines could disturb. No limit of the
# cluster asks for that, and at the top it cost about 2,000 buffers, so only slew, load and timing are repaired.
proc repair_limits_only {} {
    set_signoff_parts -noise_cures 0
}

# Repair on extracted parasitics of the routed top: each round repairs, routes what changed, extracts and keeps the
# round only if it gained.
proc repair_routed_top {setup_margin hold_margin slew_margin rounds} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args [list -slew_margin $slew_margin] \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -skip_antennas
}
