source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 2_4_tapcells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 follow the rows, M5 straps run north-south over cells and SRAMs
# alike, and M6 straps east-west carry the block's supply pins.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_width M5] -spacing 0.072 \
    -pitch [dict get $strap_pitch M5] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_width M6] -spacing 0.096 \
    -pitch [dict get $strap_pitch M6] -offset 0.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 strips across the macro. Each macro gets M5 straps of
# its own, placed from its edge so that none ends half on a strip, joined to the M6
# straps above.
define_pdn_grid -name sram -macro -cells [list $sram_master $exponent_master] -halo 0
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_width M5] -spacing 0.072 \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_power_grid
