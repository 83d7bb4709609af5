read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# routed wires over the engines and the spine, with the supply straps hidden
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
}
save_image -resolution 1.0 {*}$options $::env(PICTURE_PNG)
