source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 2_2_pins

# Cells in a channel can be reached only through its two ends, since the engines block M1 to M6 on both sides and
# M7 runs along it. Stream buffers that gathered in the middle channel overflowed it, so the short row pieces of the
# channels and side margins are dropped and channels carry wires alone. The tap cell doubles as the end cap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $engine_halo -halo_width_y $engine_halo -row_min_width $row_min_width

save_stage 2_3_tapcells
