set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# the netlist as it stands, with estimated wires and no repair
read_verilog $::env(TIMING_NETLIST)
link_design -as_written ksap_engine
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

report_checks -path_count 1
foreach group $::env(TIMING_GROUPS) {
    puts "GROUP $group"
    report_checks -to [get_pins $group/D] -path_count 1
}
