set started [clock seconds]

proc elapsed {step} {
    puts [format "seconds_%s %d" $step [expr {[clock seconds] - $::started}]]
}

proc need_file {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
    return $path
}

proc parasitics_file {level corner} {
    need_file $::env(FLAT_[string toupper $level]_SPEF_[string toupper $corner])
}

# libraries, with the SRAMs' typical view at both corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(FLAT_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner [need_file $lib]
    }
}
elapsed libraries

# both levels as gates, linked with the hierarchy so that each engine is an instance
read_verilog [need_file $::env(FLAT_ENGINE_NETLIST)]
read_verilog [need_file $::env(FLAT_CLUSTER_NETLIST)]
link_design -hier ksap_cluster
set engines [lsort [lmap cell [get_cells -filter "ref_name == ksap_engine" u_engine*] { get_full_name $cell }]]
if {[llength $engines] != 8} {
    error "found [llength $engines] engine instances: $engines"
}
puts "engines [llength $engines]"
elapsed link

# parasitics of the engines, then of the top
foreach corner $corners {
    foreach engine $engines {
        read_spef -corner $corner -path $engine [parasitics_file engine $corner]
    }
    read_spef -corner $corner [parasitics_file cluster $corner]
}
elapsed parasitics

# The constraints place the port delays at the mean clock arrival of the tree as built, so they are read with the
# tree marked as built. The top's parasitics are read again after them, because a load set after a SPEF is timed
# wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc [need_file $::env(FLAT_SDC)]
if {[llength [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]] < 2} {
    error "the SRAM cells are not found, so the 10% derate of their typical-only views is not set"
}
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner [parasitics_file cluster $corner]
}
elapsed constraints

# Every driver with its parasitics. A driver without them counts as a miss only where its net has a load.
proc check_annotation {tag} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set file [open $::env(FLAT_REPORTS)/annotation_$tag.rpt w]
    puts $file $annotation
    close $file
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
        error "no counts in the parasitic annotation report"
    }
    puts "unannotated_drivers_$tag $unannotated"
    puts "partial_drivers_$tag $partial"

    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "the annotation report names $name, which is neither a pin nor a port"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads} {
            lappend loaded $name
        }
    }
    puts "unannotated_loaded_drivers_$tag [llength $loaded]"
    set file [open $::env(FLAT_REPORTS)/unannotated_$tag.txt w]
    puts $file [join $loaded \n]
    close $file
}
