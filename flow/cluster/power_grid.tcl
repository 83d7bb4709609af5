source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 2_3_tapcells

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 and M6 straps feed the cells of the spine and channels. M7 runs over the engines too, and M8 and M9
# form the supply mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer width pitch} [concat $spine_straps $mesh_straps] {
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Vias of the default arrays break the V6 and V8 spacing rules, so their cuts are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The engines' M6 supply straps join the M7 straps that cross them.
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE -halo $engine_halo
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_4_power_grid
