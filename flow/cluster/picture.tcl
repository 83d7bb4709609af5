read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps hide the cells
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
}
save_image -resolution 1.0 {*}$options $::env(PICTURE_PNG)

# Cells are too small to be drawn over the whole die, so the middle of the spine gets a picture of its own.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set middle_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set area [list [expr {$middle_x - 80}] [expr {$middle_y - 35}] [expr {$middle_x + 80}] [expr {$middle_y + 35}]]
save_image -resolution 0.1 -area $area {*}$options [file rootname $::env(PICTURE_PNG)]_spine.png
