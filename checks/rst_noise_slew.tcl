suppress_msg 1212

foreach lib $::env(NOISE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NOISE_NETLIST)
link_design ksap_cluster

# The constraints place the port delays at the mean clock arrival of the tree as built.
set ::clock_tree_built 1
read_sdc $::env(NOISE_SDC)
read_spef $::env(NOISE_SPEF)
set_cmd_units -time ps -capacitance fF

# fastest edges at each aggressor's driver
set file [open $::env(NOISE_NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "missing $name"
        continue
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {![llength $drivers]} {
        puts "undriven $name"
        continue
    }
    foreach driver $drivers {
        puts "slew $name [get_full_name $driver] [get_property $driver slew_min_rise] [get_property $driver slew_min_fall]"
    }
}
puts "nets [llength $names]"
