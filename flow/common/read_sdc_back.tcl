source flow/common/setup.tcl

# a parent's view of the level: its netlist, timing views and parasitics, no database
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
write_sdc -no_timestamp $::env(WRITTEN_SDC)
