# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 300 [get_clocks pclk]

# test inputs are held off in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The kit's SRAMs have a typical view only, so they take 10% where they are timed flat inside the engines.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [get_ports {ld_ready res_valid res_data[*] scan_out[*]}]
# The APB bus loads its outputs with 20 fF. Hold takes the 10 fF of the other outputs, as in the shift mode.
set_load -max 20 [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]
set_load -min 10 [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]

source /opt/signoff/sdc.tcl

# load stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 560 [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data[*]}]
set_output_delay {*}$core -max 500 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# result stream
set_input_delay {*}$core -max 560 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# scan chains 0 to 16 run on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 625 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# engine chains 0 to 15
set engine_scan_in [lrange $core_scan_in 0 15]
set engine_scan_out [lrange $core_scan_out 0 15]
# scan_en is 0 here, so every scan flop of an engine takes its D input and scan data reaches none of its registers.
# These ports feed only the engines' chains. The engine's RTL reads scan_in in no register, and its equivalence check
# holds scan_en at 0. The engine's timing view keeps the arc from scan_in because the case analysis of its scan muxes
# is not in the view. The exception names the ports only, so that flat timing across both levels applies it too. Only
# setup is dropped, and hold stays checked.
set_false_path -setup -from [get_ports $engine_scan_in]
# An engine's scan output is defined only in scan shift. In functional use it carries the state of its chain's last
# flop, which nothing reads, and these ports carry nothing else. Only setup is dropped, and hold stays checked.
set_false_path -setup -to [get_ports $engine_scan_out]

# apb
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# chain 17 runs on pclk
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[17]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[17]}]

# resets
# rst_n and presetn are asynchronous to their clocks and enter only through two-stage synchronizers, so they are bounded
# to one core period rather than timed against a clock, and their hold check is dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb and core crossings
# clk and pclk are asynchronous. Every path between them ends on a two-stage synchronizer or on data held stable while
# its synchronized request or acknowledge is up, so it is bounded to one core period and its hold check is dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
