source flow/common/setup.tcl
source flow/engine/settings.tcl

read_views
read_verilog $build/synth.v
link_design $design

# core size from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# Width is snapped to 0.432 um, which is a whole number of sites and of M5 tracks, and
# height to 2.16 um, a whole number of rows and of M4 tracks, so that macros placed on
# the same grids sit on rows and their pins on tracks.
set grid_x 0.432
set grid_y 2.16
set core_width [expr {$grid_x * round(sqrt($core_area / $core_aspect) / $grid_x)}]
set core_height [expr {$grid_y * round($core_width * $core_aspect / $grid_y)}]

# Once the outline is frozen, core_size holds it and later netlists no longer move it.
if {[llength $core_size]} {
    lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $build/2_1_floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report
report_design_area

save_stage 2_1_floorplan
