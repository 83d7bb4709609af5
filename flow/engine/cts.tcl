source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage_corners 3_4_detail_place
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# Registers and macros that a clock net reaches through buffers, inverters and clock gates.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend sinks [$inst getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    lsort $sinks
}

# The root gate is the engine's own. It stays the root of the core clock, and the
# builder may neither size, clone nor bypass it.
set root [$block findInst $root_gate]
set core_clock [[$root findITerm GCLK] getNet]
set_dont_touch [get_cells $root_gate]
set gated_sinks [clock_sinks $core_clock]

# The SRAM clock pins leave the core clock while the tree is built, so that the builder
# does not balance them against the registers. They get branches of their own below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $sram_clock_pin]
        if {[$pin getNet] ne $core_clock} {
            error "[$inst getName] is not clocked by the root gate"
        }
        $pin disconnect
        lappend srams $inst
    }
}

estimate_parasitics -placement
build_clock_tree $clock_max_skew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SRAM clock pins get a tree of their own, rooted beside the root gate, so that all
# 19 arrive together. Delay cells ahead of its root then bring them sram_clock_lead
# before the mean of the registers that drive the macros' inputs. Write data and
# controls then meet the macros' hold without delay cells, and the read data leaves
# that much earlier.
set ::clock_tree_built 1
set targets {}
foreach sram $srams {
    set pin [$sram findITerm $sram_clock_pin]
    set inputs {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $pin} {
            lappend inputs [sta::db_to_sta_pin $iterm]
        }
    }
    set times {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            lappend times [clock_arrival $start slow]
        }
    }
    if {![llength $times]} {
        error "no registers drive the inputs of [$sram getName]"
    }
    dict set targets [$sram getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_clock_lead}]
}
set target [expr {[tcl::mathop::+ {*}[dict values $targets]] / [dict size $targets]}]

set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
foreach sram $srams {
    [$sram findITerm $sram_clock_pin] connect $sram_clock
}
lassign [[$root findITerm GCLK] getAvgXY] found root_x root_y
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_root]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $core_clock
[$sram_root findITerm Y] connect $sram_clock
global_connect
build_clock_tree $sram_clock_max_skew $clock_max_slew -clk_nets sram_clock
set_propagated_clock [all_clocks]

proc sram_arrival {} {
    estimate_parasitics -placement
    set times [lmap sram $::srams {clock_arrival [sta::db_to_sta_pin [$sram findITerm $::sram_clock_pin]] slow}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
set arrival [sram_arrival]
set delays 0
while {$arrival < $target} {
    set before $arrival
    insert_buffer -buffer_cell $sram_delay_buffer -load_pins [list [sta::db_to_sta_pin [$sram_root findITerm A]]] \
        -location $location -buffer_name sram_clock_delay -net_name sram_clock_delay
    incr delays
    set arrival [sram_arrival]
    if {$arrival - $target > $target - $before} {
        set buffer [[[$sram_root findITerm A] getNet] getFirstOutput]
        set net [[$sram_root findITerm A] getNet]
        set input [[[$buffer getInst] findITerm A] getNet]
        [$sram_root findITerm A] connect $input
        odb::dbInst_destroy [$buffer getInst]
        odb::dbNet_destroy $net
        incr delays -1
        set arrival [sram_arrival]
        break
    }
}
puts [format "sram clock: target %.1f ps, arrival %.1f ps, %d delay cells" $target $arrival $delays]
dict for {name value} $targets {
    set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm $sram_clock_pin]]
    puts [format "%-16s target %6.1f ps arrival %6.1f ps" $name $value [clock_arrival $pin slow]]
}

# the root gate still clocks the same registers and macros
set after [clock_sinks $core_clock]
if {$after ne $gated_sinks} {
    error "the tree changed what the root gate clocks: [llength $gated_sinks] sinks before, [llength $after] after"
}

report_clock_latency -corner slow
report_clock_latency -corner fast
check_supplies
save_stage 4_1_cts
