source flow/common/setup.tcl
source flow/cluster/settings.tcl
load_stage 3_2_scan_stitch
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/cluster/queries.tcl
keep_long_nets_high $long_net_ports $long_net_layers
keep_long_nets_high $stream_ports $stream_net_layers
estimate_parasitics -placement

# Global placement buffered the scan ports' long nets before they had their layers and rule, too densely for them
# now, so those repeaters go and repair places new ones.
set repeaters {}
foreach port [get_ports $wide_net_ports] {
    foreach net [port_chain_nets [get_full_name $port]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend repeaters [get_cells [$inst getName]]
            }
        }
    }
}
remove_buffers $repeaters
puts "removed [llength $repeaters] repeaters of the scan ports"

# port buffers
buffer_ports -buffer_cell $port_buffer

# Ports under case analysis get no buffer from buffer_ports, so scan_en and test_mode get theirs here.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

source flow/cluster/stream_repeaters.tcl
keep_long_nets_high $stream_ports $stream_net_layers

# scan_en reaches every flop and clock gate, so its net is buffered as a tree although it is constant in each mode.
repair_design -case_ports

# In func mode the scan chains of the far engines cross the whole spine within the port budgets of the core clock, so
# their nets are twice as wide and far apart, which halves their resistance.
widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing
estimate_parasitics -placement
set_effort $repair_effort
repair_timing -setup -setup_margin $setup_margin
widen_port_nets $wide_net_ports $wide_rule $wide_rule_width $wide_rule_spacing

save_stage 3_3_repair
