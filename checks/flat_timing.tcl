# One corner a session, as sign-off times them, since the constraints place the port delays at the clock's mean
# arrival, and with two corners loaded that arrival mixes them.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set corners [list $corner]
set tag ${mode}_$corner
source [file dirname [info script]]/flat_design.tcl
check_annotation $tag
set report_dir $::env(FLAT_REPORTS)

# worst slack of each check; setup at the slow and typical corners, not at the fast one
proc slack_ns {side corner} {
    expr {[worst_slack -$side -scene $corner] / 1000.0}
}
set setup_corner [expr {$corner in {slow typical}}]
if {$setup_corner} {
    puts [format "flat_setup_slack_ns_%s_%s %.4f" $mode $corner [slack_ns max $corner]]
}
puts [format "flat_hold_slack_ns_%s_%s %.4f" $mode $corner [slack_ns min $corner]]
elapsed slack

# Paths across the engine boundary, into the engines' port registers and out of them, with the scan chains apart.
set engine_pins [lmap pin [get_pins [lmap engine $engines { string cat $engine/* }]] { get_full_name $pin }]
set engine_inputs {}
set engine_outputs {}
set engine_scan {}
foreach pin $engine_pins {
    set port [lindex [split $pin /] end]
    if {$port eq "clk"} continue
    if {[string match scan_* $port]} {
        lappend engine_scan $pin
    } elseif {[get_property [get_pins $pin] direction] eq "input"} {
        lappend engine_inputs $pin
    } else {
        lappend engine_outputs $pin
    }
}
puts "boundary_pins_$tag [llength $engine_pins]"

proc boundary_slack {side corner pins} {
    set paths [find_timing_paths -through [get_pins $pins] -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        error "no $side path through the engine boundary at the $corner corner"
    }
    expr {[tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] / 1000.0}
}

set checks [expr {$setup_corner ? {max min} : {min}}]
set boundary [open $report_dir/boundary_$tag.rpt w]
foreach {direction pins} [list in $engine_inputs out $engine_outputs scan $engine_scan] {
    foreach side $checks {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        # In functional use the constraints drop setup on the scan feed-throughs, so none may be left to time.
        if {$direction eq "scan" && $mode eq "func" && $side eq "max"} {
            if {[llength [find_timing_paths -through [get_pins $pins] -path_delay max -scenes $corner -group_path_count 1]]} {
                error "a setup path through the engines' scan pins is timed in the func mode"
            }
            puts "flat_boundary_scan_setup_excepted_func 1"
            continue
        }
        puts [format "flat_boundary_%s_%s_slack_ns_%s_%s %.4f" $direction $check $mode $corner \
            [boundary_slack $side $corner $pins]]
        with_output_to_variable text {
            report_checks -through [get_pins $pins] -path_delay $side -scenes $corner -group_path_count 10 \
                -format end -digits 1
        }
        puts $boundary "$direction $check $corner\n$text"
    }
}
# worst data paths across the boundary in full
foreach side $checks {
    with_output_to_variable text {
        report_checks -through [get_pins [concat $engine_inputs $engine_outputs]] -path_delay $side -scenes $corner \
            -format full_clock_expanded -digits 1
    }
    puts $boundary $text
}
close $boundary
elapsed boundary

with_output_to_variable text {
    foreach side $checks {
        report_checks -path_delay $side -scenes $corner -group_path_count 20 -format end -digits 1
    }
}
set file [open $report_dir/paths_$tag.rpt w]
puts $file $text
close $file

if {$mode ne "func"} {
    elapsed total
    exit 0
}

# The core skew is the spread of the latency of clk, midway between early and late, over the registers of both
# levels. Clock gates are left out, and the SRAM clock pins are counted apart, because their branches are built to
# arrive early.
set registers {}
set srams {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap out [get_pins -quiet -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
    }
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend srams $pin
    } else {
        lappend registers $pin
    }
}
puts "skew_registers [llength $registers]"
puts "skew_srams [llength $srams]"
if {[llength $srams] != 152} {
    error "found [llength $srams] SRAM clock pins"
}

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

set latencies [open $report_dir/latency_$corner.tsv w]
puts $latencies "corner\tpin\tlatency_ps"
foreach corner $corners {
    foreach {kind pins} [list registers $registers srams $srams] {
        set times [lmap pin $pins {
            set time [clock_arrival $pin $corner]
            puts $latencies "$corner\t[get_full_name $pin]\t$time"
            set time
        }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "%s_latency_min_ps_%s %.1f" $kind $corner $low]
        puts [format "%s_latency_max_ps_%s %.1f" $kind $corner $high]
        puts [format "%s_latency_mean_ps_%s %.1f" $kind $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        if {$kind eq "registers"} {
            puts [format "clock_skew_ps_%s %.1f" $corner [expr {$high - $low}]]
        }
    }
}
close $latencies
elapsed total
