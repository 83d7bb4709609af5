source flow/common/setup.tcl
source flow/engine/settings.tcl

load_stage 2_5_power_grid

set db [ord::get_db]
set block [ord::get_db_block]

# Every flop becomes its mux-D scan twin of the same edge, drive and threshold, under
# the same name. The twin has D, CLK and QN as well. SE and SI stay open until the chains
# are stitched after global placement, so that the placer sees no scan nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> edge drive flavour]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}

# no plain flop may remain
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}
puts "swapped $swapped flops"

check_supplies
save_stage 2_6_scan_swap
