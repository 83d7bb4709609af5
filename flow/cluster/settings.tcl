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
# Each stream bus climbs one of the lower row's three inner channels, so its pins stand under that channel, within a
# reach on either side that the port buffers in the bottom margin close. The ports are split in this order into
# groups of 172, from the west channel on.
set stream_ports {ld_valid ld_data* ld_ready res_ready res_valid res_data*}
set stream_channels {0 1 2}
set stream_pin_reach 6.0
set south_ports {clk rst_n}
set west_ports {pclk presetn apb_* irq test_mode scan_en scan_in* scan_out*}
set pin_min_tracks 2
set pin_hor_layer M6
set pin_ver_layers {M5 M7}
set strap_clearance 0.3

# taps
# Rows in a channel are kept only in the repeater bands, and those in the side margins and the upper channels go.
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 8.0

# stream repeaters
# No unbuffered stream piece may be longer than stream_span_max. The lower engines are 239.76 um tall, so three bands of
# repeaters in each channel, the last just under the spine, cut every climb into pieces of about 80 um.
set stream_span_max 120.0
set stream_band_heights {80.0 160.0 236.0}
set stream_band_rows 16
set stream_buffer BUFx4_ASAP7_75t_L
set stream_repeater INVx4_ASAP7_75t_L
set stream_margin_rows 11
set stream_net_layers M5-M7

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
set long_net_ports {scan_in* scan_out*}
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
# The constraints place each port delay at the arrival of the register nearest the clock's mean. Flat timing picks
# that register among the engines' registers too, and on this layout its arrival at FF came 23 ps before that of the
# top's register that sign-off picks, so port paths read their hold 23 ps worse there. Sign-off's notes give 4 to 6 ps
# more for paths that cross into a block. The top's repair keeps 30 ps in hand to cover both.
set hold_margin 30
set hold_cells {*/HB*xp67_ASAP7_75t_L}

# Case analysis holds the nets behind the test ports constant, so repairs leave their slew alone, but sign-off holds
# them to the limits in both modes. Their limits are repaired with the case analysis lifted.
set case_ports {scan_en test_mode}

# core reset
# Only the reset's climb up the middle channel takes the quiet rule, since its neighbours there are stream climbs,
# whose bits switch together. The hold buffers' hops along the spine are about 30 um long and lie mostly on M2 among
# the spine's logic, where the rule widens nothing, and on M4 and M6 it would take tracks from the buses. Four times
# the spacing on M4 to M7 keeps every other wire two free tracks away on each side. The climb keeps to M6 and M7,
# the layers of least resistance below the grid, because the wire's own resistance sets most of the glitch.
set reset_port rst_n
set reset_sync_pin {u_core_reset.u_sync.stage1$_DFF_P_/D}
set reset_rule reset_quiet
set reset_rule_spacing {M4:M7 *4}
set reset_climb_layers M6-M7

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
