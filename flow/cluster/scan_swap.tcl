source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 2_4_power_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net on port scan_en"
}

# Each flop is replaced by the scan flop of its size and threshold under the same name, since the two masters differ
# in their pins and odb can't swap them in place. Scan inputs stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size threshold]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low. scan_en opens them in shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        if {![string match TIELO* $driver]} continue
        $test_enable disconnect
        if {[llength [$net getITerms]] == 1} {
            set tie [[lindex [$net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    $test_enable connect $scan_enable
    incr gates
}

check_supplies

set leftover 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr leftover }
}
if {$leftover} {
    error "$leftover flops have no scan twin"
}

set report [open $build/2_5_scan_swap.rpt w]
puts $report "scan_flops $swapped"
puts $report "clock_gates_on_scan_en $gates"
close $report
puts "swapped $swapped flops, tied $gates clock gates to scan_en"

save_stage 2_5_scan_swap
