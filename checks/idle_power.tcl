set corners {slow}
source [file dirname [info script]]/flat_design.tcl
check_annotation power
set report_dir $::env(FLAT_REPORTS)

# One window after another. Each activity file names the same pins, so a window replaces all of the one before.
foreach {window activity} $::env(IDLE_WINDOWS) {
    read_saif -scope ksap_tb/dut [need_file $activity]

    with_output_to_variable text {report_activity_annotation}
    set file [open $report_dir/annotation_$window.rpt w]
    puts $file $text
    close $file
    foreach {line origin count} [regexp -all -inline -line {^(saif|vcd|input|unannotated) +([0-9]+)$} $text] {
        puts "pins_${origin}_$window $count"
    }

    report_power -scene slow -format json -digits 4 > $report_dir/power_$window.json
    report_power -scene slow -instances [get_cells *] -digits 4 > $report_dir/instances_$window.rpt
    elapsed $window
}

elapsed total
