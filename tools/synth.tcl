set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Leakage at 100 C is part of the idle budget, so the SLVT twin of a cell is priced
# well above its LVT twin and is taken only where a path needs its speed.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# design
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names and values, so that the sign-off's register matching
# follows the netlist and the scan flops map one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stages and hints guide the equivalence check, and the netlist is the same
# byte for byte with or without them.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints

# results
report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
write_hints $out/hints
