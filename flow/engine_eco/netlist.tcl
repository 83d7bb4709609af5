source flow/common/setup.tcl
source flow/engine/settings.tcl
source flow/engine_eco/settings.tcl
source flow/engine_eco/common.tcl

read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

# The cells of the signed-off layout, fill aside, are written down, so that later stages
# can tell them from the cells that the ECO brings.
set file [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $filler_cells} {
        puts $file "[$inst getName] $master [$inst getPlacementStatus]"
    }
}
close $file

# The netlist holds the signed-off one with the changed registers' cones of the patched
# synthesis in place of their old ones. Cells whose nets are proved equal stay, and the
# rest of the new cones comes in near its loads.
take_netlist $::env(ECO_NETLIST)

check_supplies
write_change_report 1_netlist
save_stage 1_netlist
