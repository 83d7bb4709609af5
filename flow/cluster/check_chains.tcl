source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage $::env(CHAIN_STAGE)
read_sdc $::env(CLUSTER_SDC)
source flow/cluster/queries.tcl

set block [ord::get_db_block]

# The scan inputs, engine scan pins and ports that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [$inst getName]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found "[$inst getName]/$pin"
            } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set domain {}
foreach clock {clk pclk} {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[string match SDF* [[$inst getMaster] getName]]} { dict set domain [$inst getName] $clock }
    }
}

set faults {}
set report [open $build/$::env(CHAIN_STAGE)_chains.rpt w]

# the engines' chains run from their ports straight to the engine and back
for {set chain 0} {$chain < 2 * 2 * $engines_per_row} {incr chain} {
    set engine u_engine[expr {$chain / 2}]
    set bit [expr {$chain % 2}]
    set reached [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$reached ne [list "$engine/scan_in\[$bit\]"]} { lappend faults "scan_in\[$chain\] reaches {$reached}" }
    set pin [[$block findInst $engine] findITerm "scan_out\[$bit\]"]
    set reached [scan_loads [$pin getNet]]
    if {$reached ne [list "scan_out\[$chain\]"]} { lappend faults "$engine/scan_out\[$bit\] reaches {$reached}" }
}

# the top's chains hold every flop of their clock once, and end on no register that receives from the other clock
foreach {chain clock} [list $core_chain clk $apb_chain pclk] {
    set seen {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end ""
    while {1} {
        set reached [scan_loads $net]
        if {[llength $reached] != 1} {
            lappend faults "chain $chain breaks after [dict size $seen] flops: {$reached}"
            break
        }
        set next [lindex $reached 0]
        if {$next eq "scan_out\[$chain\]"} { set end $next; break }
        if {[dict exists $seen $next]} { lappend faults "chain $chain passes $next twice"; break }
        if {![dict exists $domain $next] || [dict get $domain $next] ne $clock} {
            lappend faults "chain $chain on $clock holds $next"
        }
        dict set seen $next 1
        set net [[[$block findInst $next] findITerm QN] getNet]
    }
    set expected [llength [lmap {name flop_clock} $domain { expr {$flop_clock eq $clock ? $name : [continue]} }]]
    if {[dict size $seen] != $expected} {
        lappend faults "chain $chain holds [dict size $seen] of the $expected flops on $clock"
    }
    set last [lindex [dict keys $seen] end]
    if {$last eq ""} continue
    foreach from [cone_sources [[[$block findInst $last] findITerm D] getNet] $cone_depth] {
        if {$from in {rst_n presetn} || ([dict exists $domain $from] && [dict get $domain $from] ne $clock)} {
            lappend faults "chain $chain ends on $last, which takes data from $from"
        }
    }
    puts $report "chain $chain clock $clock flops [dict size $seen] last $last"
}

foreach fault $faults {
    puts $report "fault: $fault"
}
close $report
if {[llength $faults]} {
    error "[llength $faults] scan chain faults, first: [lindex $faults 0]"
}
puts "scan chains: every chain traced from port to port"
