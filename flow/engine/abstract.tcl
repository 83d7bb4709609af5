source flow/common/setup.tcl
source flow/engine/settings.tcl

read_libraries
read_db $build/6_1_final.odb

# The top routes only on M7 over the engine, so every layer that the engine uses is
# blocked whole in the abstract.
set views $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $physical_cells $views/$design.v
