source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 3_1_global_place
read_sdc $::env(CLUSTER_SDC)
source flow/cluster/queries.tcl

set block [ord::get_db_block]

# scan flops of each clock
set domain {}
foreach clock {clk pclk} {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[string match SDF* [[$inst getMaster] getName]]} { dict set domain [$inst getName] $clock }
    }
}

# A register that takes data from the other clock or from a reset pin, a first synchronizer stage above all, must not
# end a chain, because the scan output would then follow an asynchronous source.
set receivers {}
dict for {name clock} $domain {
    foreach from [cone_sources [[[$block findInst $name] findITerm D] getNet] $cone_depth] {
        if {$from in {rst_n presetn} || ([dict exists $domain $from] && [dict get $domain $from] ne $clock)} {
            lappend receivers $name
            break
        }
    }
}

# Each chain runs east along the lower half of its flops and back west along the upper half, so that both of its ends
# lie at the west edge beside its ports.
proc order_by_location {insts} {
    set ys [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set out {}
    set back {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$y < $middle} { lappend out [list $x $inst] } else { lappend back [list $x $inst] }
    }
    concat [lmap pair [lsort -integer -index 0 $out] { lindex $pair 1 }] \
           [lmap pair [lsort -integer -decreasing -index 0 $back] { lindex $pair 1 }]
}

# Removes a net that drives nothing, with its driver and, in turn, whatever fed only that driver.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unloaded $input }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build/3_2_scan_stitch.rpt w]
foreach {chain clock} [list $core_chain clk $apb_chain pclk] {
    set insts {}
    dict for {name flop_clock} $domain {
        if {$flop_clock eq $clock} { lappend insts [$block findInst $name] }
    }
    if {![llength $insts]} { error "no scan flops on $clock" }
    set order [order_by_location $insts]

    # move the nearest other flop to the end if the chain would end on a receiver
    if {[[lindex $order end] getName] in $receivers} {
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
            if {[[lindex $order $k] getName] ni $receivers} break
        }
        if {$k < 0} { error "chain $chain holds only crossing receivers" }
        set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
        incr length
    }

    # The RTL ties the scan output low. The port moves to the last flop's output, and the tie and its buffers go.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} { remove_unloaded $tied }
    $port connect $previous

    set last [lindex $order end]
    puts $report "chain $chain clock $clock flops $length first [[lindex $order 0] getName] last [$last getName]"
}
puts $report "crossing_receivers [llength $receivers]"
foreach name [lsort $receivers] {
    puts $report "  $name"
}
close $report

save_stage 3_2_scan_stitch
