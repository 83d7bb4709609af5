source flow/common/setup.tcl
source flow/cluster/settings.tcl

read_views
read_verilog $build/synth.v
link_design $design

# engine outline
set master [[ord::get_db] findMaster $engine_master]
set engine_width [ord::dbu_to_microns [$master getWidth]]
set engine_height [ord::dbu_to_microns [$master getHeight]]

# Engine origins step by a whole number of x grid units, so that every engine sits on a site and its M5 pins on tracks.
# The channel is what is left of that step, and is rounded down to stay within its limit.
set engine_pitch [expr {$grid_x * floor(($engine_width + $channel_max) / $grid_x)}]
set channel [expr {$engine_pitch - $engine_width}]
set margin_x [expr {$grid_x * round($edge_margin / $grid_x)}]
set margin_y [expr {$grid_y * round($edge_margin / $grid_y)}]
set die_width [expr {2 * $margin_x + ($engines_per_row - 1) * $engine_pitch + $engine_width}]
set die_height [expr {$grid_y * round($die_width / 2 / $grid_y)}]
set upper_y [expr {$die_height - $margin_y - $engine_height}]
set spine_height [expr {$upper_y - $margin_y - $engine_height}]

# Rows cover the whole die at first. The bottom margin keeps them for the stream ports' buffers.
initialize_floorplan -site $row_site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# engines
set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master && [regexp $engine_pattern [$inst getName] -> index]} {
        dict set engines $index $inst
    }
}
if {[dict size $engines] != 2 * $engines_per_row} {
    error "found [dict size $engines] instances of $engine_master, expected [expr {2 * $engines_per_row}]"
}

# The lower row stands upright and the upper row is mirrored about the x axis, so that both face the spine.
dict for {index inst} $engines {
    set column [expr {$index % $engines_per_row}]
    set x [expr {$margin_x + $column * $engine_pitch}]
    if {$index < $engines_per_row} {
        place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

set report [open $build/2_1_floorplan.rpt w]
puts $report "engine_width_um [format %.3f $engine_width]"
puts $report "engine_height_um [format %.3f $engine_height]"
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "channel_um [format %.3f $channel]"
puts $report "edge_margin_um [format %.3f $margin_x] [format %.3f $margin_y]"
puts $report "spine_height_um [format %.3f $spine_height]"
dict for {index inst} $engines {
    set box [$inst getBBox]
    puts $report "[$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
close $report
report_design_area

save_stage 2_1_floorplan
