source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 3_4_detail_place

# constraints of both modes
read_sdc -mode func $::env(ENGINE_SDC)
read_sdc -mode shift $::env(ENGINE_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty $::env(SLOW_LIBS)
}
foreach mode {func shift} {
    set_mode $mode
    set report $build/ci_setup_$mode.rpt
    check_setup -verbose > $report
    if {[file size $report]} {
        error "constraint gaps in mode $mode, listed in $report"
    }
}

# legal placement
check_placement -verbose -report_file_name $build/ci_placement.rpt

# macros fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros fixed, inside the core and apart"

# Supply pins are counted as the database holds them, before any global connection
# could mend them.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    error "$open supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# netlist for the equivalence check
write_verilog -remove_cells [list $tap_master] $build/3_4_detail_place.v
