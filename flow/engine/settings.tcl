set design ksap_engine

# floorplan
set core_utilization 0.52
set core_aspect 0.92
# outline frozen from the one-lane synthesis at 52% utilization, so that the
# cluster's floorplan stays put while the engine's netlist changes
set core_size {254.88 235.44}
set core_margin 2.16
set row_site asap7sc7p5t

# macros
set macro_channel 8.0
set macro_halo 1.0
set port_strip 15.0
set spinor_order {u_r* u_x* u_dr*}
set link_pattern u_link*
set exponent_master fakeram7_256x32
set sram_master fakeram_256x128

# pins
set pin_layer M5
set pin_edge_margin 4.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width {M5 0.12 M6 0.288}
set strap_pitch {M5 5.4 M6 5.4}
set sram_strap_pitch 2.7
set sram_strap_offset 1.0

# scan
set sync_first_stage *.stage1*
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# Above the first level the tree's nets cross the engine, so they take few loads and a
# strong buffer, up to a single root: one BUFx4 driving 16 buffers across half the engine
# gave 0.39 ns of slew at the sign-off's slow corner, over its 0.32 ns limit.
set scan_enable_upper_fanout 4
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_L

# placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0

# clock tree
set root_gate u_root_gate.u_cell
set min_clock_layer M4
set clock_max_skew 30
set clock_max_slew 60
set sram_clock_pin clk
set sram_clock_lead 60
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_delay_buffer BUFx2_ASAP7_75t_L
set sram_clock_max_skew 10
set hold_margin 10

# routing
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.10}
set congestion_iterations 100

# fill, of each threshold flavour, since a gap takes the implant of its neighbours
set filler_cells {}
foreach flavour {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_L]
