source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 2_3_pins

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_4_tapcells
