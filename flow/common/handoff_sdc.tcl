source flow/common/setup.tcl

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The port delays refer to the register clock pin nearest the tree's mean arrival, which
# the constraints find from the routed tree, so they are read with its parasitics.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
