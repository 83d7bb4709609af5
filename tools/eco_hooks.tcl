source tools/layout_hooks.tcl

# A functional ECO: the design takes on the signals of the new netlist at its registers,
# macros and ports, keeps every cell whose output the netlist still needs (proved equal),
# and places the new cells near their loads, not yet legally.
proc take_netlist {netlist} {
    update_netlist $netlist
}
