set design ksap_cluster
set row_site asap7sc7p5t

# floorplan
set engine_master ksap_engine
set engine_pattern {^u_engine([0-9]+)$}
set engines_per_row 4
set channel_max 12.0
set edge_margin 4.0
set grid_x 0.432
set grid_y 0.27
set engine_halo 1.08

# pins
set stream_ports {ld_valid ld_ready ld_data* res_valid res_ready res_data*}
set south_ports {clk rst_n}
set west_ports {pclk presetn apb_* irq test_mode scan_en scan_in* scan_out*}
set stream_span 240.0
# Stream wires cross an engine in one M7 piece, and most of their load is coupling to the wire beside them, which
# sign-off's extraction puts at the far end. Pins four tracks apart keep fewer wires side by side.
set pin_min_tracks 4
set pin_hor_layer M6
set pin_ver_layer M7
set strap_clearance 0.3

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 20.0

# power grid
set rail_width 0.018
set spine_straps {M5 0.12 5.4 M6 0.288 5.4}
set mesh_straps {M7 0.544 10.8 M8 1.6 10.8 M9 1.6 10.8}
set bump_pitch 54.0
set bump_size 10
set supply_volts 0.7
set engine_sram_mw 37.0

# scan
set core_chain 16
set apb_chain 17
set cone_depth 4

# placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.30

# repair
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
set repair_effort high
set long_net_layers M6-M7
set long_net_ports {ld_valid ld_ready ld_data* res_valid res_ready res_data* scan_in* scan_out*}
set wide_net_ports {scan_in* scan_out*}
set wide_rule scan_wide
set wide_rule_width {M6:M7 *2}
set wide_rule_spacing {M6:M7 *2}

# clock tree
set min_clock_layer M4
set clock_max_skew 30
set clock_max_slew 60
set rtl_clock_gates {u_*.u_cell}
set engine_clock_pin clk
set balance_limit 80
set hold_margin 3
set hold_cells {*/HB*xp67_ASAP7_75t_L}

# routing
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set congestion_iterations 100
set eco_rounds 3
# The routed repair keeps 10% of the slew limit in hand. Sign-off's extraction reads up to 70% more slew than the
# router's at the far end of a wire over an engine, which this margin does not cover.
set eco_slew_margin 10

# fill, of each threshold flavour, since a gap takes the implant of its neighbours
set filler_cells {}
foreach flavour {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells [concat $filler_cells $tap_master]
