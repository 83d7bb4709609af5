read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal nets and supply straps hide the cells
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.3 {*}$options $::env(PICTURE_PNG)
