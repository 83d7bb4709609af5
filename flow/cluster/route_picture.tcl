read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only M5 and M7 are drawn, with the supplies and fill hidden, so that the stream climbs stand out in their channels
# and the repeater bands show as rows of cells across them.
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins {Instances/Physical/Fill cell} Layers/M1 Layers/M2 Layers/M3 \
        Layers/M4 Layers/M6 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
}
save_image -resolution 1.0 {*}$options $::env(PICTURE_PNG)

# the middle channel, close up
set die [[ord::get_db_block] getDieArea]
set middle [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
save_image -resolution 0.15 -area [list [expr {$middle - 30}] 0 [expr {$middle + 30}] 270] {*}$options \
    [file rootname $::env(PICTURE_PNG)]_channel.png
