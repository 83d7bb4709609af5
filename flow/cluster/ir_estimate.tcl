source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 3_4_detail_place
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each engine draws what its SRAMs count for the drop. Its own cells are left out until its flow gives their power.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_sram_mw / 1000.0}]
    }
}

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/power_sources_$net.vsrc -voltage_file $build/ir_$net.csv
}
