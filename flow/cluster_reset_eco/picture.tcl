read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# M5 to M7 only, the reset's climb highlighted over the stream climbs around it
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins {Instances/Physical/Fill cell} Layers/M1 Layers/M2 Layers/M3 \
        Layers/M4 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
}
select -type Net -name $::env(PICTURE_NET) -highlight 0
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_PNG)
