read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# memory bands by the RTL's instance names: label prefix, text colour and contents
set bands {
    link {L   #1c3fb8 "L0-L8  links"}
    r    {r   #0b6e0b "r0-r2  residual r"}
    x    {x   #7a5c00 "x0-x2  iterate x"}
    dr   {Dr  #006b6b "Dr0-Dr2  D r"}
    exp  {exp #7a1c7a "exp  exponents"}
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]

set macros {}
set band_bottom {}
set band_top {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^u_(link|r|x|dr|exp)([0-9]*)\.} [$inst getName] -> band word]} {
        error "macro [$inst getName] belongs to no band"
    }
    lappend macros $inst $band $word
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {![dict exists $band_bottom $band] || $bottom < [dict get $band_bottom $band]} {
        dict set band_bottom $band $bottom
    }
    if {![dict exists $band_top $band] || $top > [dict get $band_top $band]} {
        dict set band_top $band $top
    }
}
if {[llength $macros] != 3 * 19} {
    error "expected 19 macros, found [expr {[llength $macros] / 3}]"
}

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}

proc draw_floorplan {} {
    global block bands macros band_bottom band_top core_top die_right signal_pins

    foreach {inst band word} $macros {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lassign [dict get $bands $band] prefix colour
        if {$band eq "exp"} {
            # the exponent macro is too narrow for its label, which stands east of it
            set x [expr {[ord::dbu_to_microns [$box xMax]] + 1}]
            add_label -position [list $x $y] -anchor "left center" -size 14 $prefix
            continue
        }
        add_label -position [list $x $y] -anchor center -size 16 -color $colour $prefix$word
    }

    # The bands are named in the margin east of the die, level with them, each with a
    # key to its labels.
    set margin [expr {$die_right + 5}]
    set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set y $die_top
    foreach line {"standard-cell" "density in" "5 um bins"} {
        set y [expr {$y - 8}]
        add_label -position [list $margin $y] -anchor "left center" -size 12 $line
    }
    set spinor_bottom [dict get $band_bottom r]
    set spinor_top [dict get $band_top r]
    set link_top [dict get $band_top link]
    set spinor_middle [expr {($spinor_bottom + $spinor_top) / 2}]
    set datapath_middle [expr {($link_top + $spinor_bottom) / 2}]
    set link_middle [expr {([dict get $band_bottom link] + $link_top) / 2}]
    foreach {title y keys} [list "spinor band" $spinor_middle {r x dr} "datapath" $datapath_middle exp \
            "link band" $link_middle link] {
        add_label -position [list $margin $y] -anchor "left center" -size 13 $title
        foreach band $keys {
            set y [expr {$y - 9}]
            add_label -position [list [expr {$margin + 3}] $y] -anchor "left center" -size 12 \
                [lindex [dict get $bands $band] 2]
        }
    }

    set strip_middle [expr {($spinor_top + $core_top) / 2}]
    add_label -position [list [expr {$die_right / 2}] $strip_middle] -anchor center -size 12 \
        "port strip: $signal_pins signal pins on M5 along the north edge, registered here"
    gui::add_ruler 12 $spinor_top 12 $core_top
    gui::add_ruler 6 $link_top 6 $spinor_bottom

    # The density map counts every placed instance but pads, so the SRAM masters are
    # taken as pads while the map is built, and the map shows the standard cells alone.
    # Writing the bins out builds the map, and the file stays beside the picture.
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement Taps 0
    gui::set_heatmap Placement DisplayMin 1
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    set masters [lsort -unique [lmap {inst band word} $macros {$inst getMaster}]]
    foreach master $masters {
        set type($master) [$master getType]
        $master setType PAD
    }
    gui::dump_heatmap Placement [file rootname $::env(PICTURE_PNG)]_density.csv
    foreach master $masters {
        $master setType $type($master)
    }

    set options {}
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Misc/Instances/Pins Misc/Instances/Names} {
        lappend options -display_option [list $control false]
    }
    set area [list -3 -3 [expr {$die_right + 80}] [expr {$die_top + 3}]]
    save_image -area $area -width 1200 {*}$options $::env(PICTURE_PNG)
}

# Labels, rulers and heat maps exist only in the GUI, so the picture is drawn in a GUI
# session that ends with the script.
gui::show draw_floorplan false
