source flow/common/setup.tcl
source flow/cluster/settings.tcl

read_db $::env(VIEW_DB)

# The top routes signals up to M7 and its supply mesh on M8 and M9, so every layer that
# it uses is blocked whole in the abstract.
set views $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $physical_cells $views/$design.v
