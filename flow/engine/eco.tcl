source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage_corners 5_2_detail_route

set block [ord::get_db_block]

# Synthesis drives each scan output low through a buffer and a tie cell. Stitching
# moves the port onto its chain, and the buffer is left driving a net that still carries
# the port's name, which a netlist written from the layout reads as a second driver of
# the port. Such a net and the cells that only it needs are removed.
set removed {}
foreach bterm [$block getBTerms] {
    set stale [$block findNet [$bterm getName]]
    if {$stale eq "NULL" || $stale eq [$bterm getNet]} {
        continue
    }
    set nets [list $stale]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] || [llength [$net getBTerms]]} {
            continue
        }
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
}
puts "removed [llength $removed] cells: [join $removed {, }]"

check_supplies
save_stage 5_3_eco
