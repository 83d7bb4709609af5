source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 3_1_global_place
read_constraints

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a column of flops in stripes, north to south or back, each stripe run in the
# other direction from the one before.
proc serpentine {flops downward stripe} {
    set stripes {}
    foreach flop $flops {
        lassign [centre $flop] x y
        dict lappend stripes [expr {int($y / $stripe)}] [list $x $flop]
    }
    set order {}
    set eastward 1
    set direction [expr {$downward ? "-decreasing" : "-increasing"}]
    foreach row [lsort -integer $direction [dict keys $stripes]] {
        set sorted [lsort -integer -index 0 [dict get $stripes $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend order [lindex $item 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc split_by_x {flops} {
    set sorted [lmap item [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

# rising-edge flops by location, falling-edge ones at the ends of the chains
set rising {}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend rising $inst
    } elseif {[string match SDFL* $master]} {
        lappend falling $inst
    }
}

# Two chains, west and east, each going south down its outer column and north up its
# inner one, so that both of its ends lie near the north edge.
set stripe [ord::microns_to_dbu 10.0]
lassign [split_by_x $rising] west east
lassign [split_by_x $falling] west_falling east_falling
lassign [split_by_x $west] outer inner
set chain(0) [concat [serpentine $outer 1 $stripe] [serpentine $inner 0 $stripe] $west_falling]
lassign [split_by_x $east] inner outer
set chain(1) [concat [serpentine $outer 1 $stripe] [serpentine $inner 0 $stripe] $east_falling]

# A chain must not end on the first stage of a synchronizer, so the last flop that is
# not one moves to the end.
foreach k {0 1} {
    set index [expr {[llength $chain($k)] - 1}]
    while {$index > 0 && [string match $sync_first_stage [[lindex $chain($k) $index] getName]]} {
        incr index -1
    }
    set chain($k) [concat [lreplace $chain($k) $index $index] [list [lindex $chain($k) $index]]]
}

# stitch, QN of each flop into SI of the next
foreach k {0 1} {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    foreach flop $chain($k) {
        [$flop findITerm SI] connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${k}_[llength [$block getNets]]"]
            $qn connect $net
        }
    }
    set port [$block findBTerm scan_out\[$k\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
    }
}

# scan_en reaches SE of every scan flop, and the test enable of every clock gate that
# synthesis inferred, which it had tied low
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
}

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        break
    }
}

# scan_en tree: loads are split in halves by position until each group fits one
# buffer, which stands at the group's centre, and the buffers are split again the same
# way. The buffers are kept from later repair, which would rebuild them by timing, and
# scan_en has no timing in either mode.
proc split_groups {pins fanout} {
    if {[llength $pins] <= $fanout} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lmap item [lsort -integer -index 0 [lmap pin $pins {list [lindex [$pin getAvgXY] $index] $pin}]] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $fanout] [split_groups [lrange $sorted $half end] $fanout]
}

set loads [$scan_enable getITerms]
set tree {}
set level 0
set fanout $scan_enable_fanout
set cell $scan_enable_buffer
while {[llength $loads] > $fanout || $level > 0 && [llength $loads] > 1} {
    set inputs {}
    foreach group [split_groups $loads $fanout] {
        set x 0
        set y 0
        foreach pin $group {
            lassign [$pin getAvgXY] found px py
            incr x $px
            incr y $py
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $group {sta::db_to_sta_pin $pin}] \
            -location $location -buffer_name scan_en_tree_$level -net_name scan_en_tree_$level]
        set buffer [sta::sta_to_db_inst $buffer]
        lappend tree $buffer
        lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
    incr level
    set fanout $scan_enable_upper_fanout
    set cell $scan_enable_upper_buffer
}
foreach buffer $tree {
    $buffer setDoNotTouch 1
}

set report [open $build/3_2_scan_stitch.rpt w]
foreach k {0 1} {
    puts $report "chain_${k}_length [llength $chain($k)]"
}
puts $report "scan_enable_levels $level"
close $report
puts "chains [llength $chain(0)] and [llength $chain(1)] flops, scan_en tree of $level levels"

check_supplies
save_stage 3_2_scan_stitch
