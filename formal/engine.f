ksap_pkg.sv
ksap_clock_gate.sv
ksap_sram_256x128.sv
ksap_sram_256x32.sv
ksap_projection.sv
ksap_lane.sv
ksap_site_accumulator.sv
ksap_rescale.sv
ksap_reciprocal.sv
ksap_dot_update.sv
ksap_read_registers.sv
ksap_sequencer.sv
ksap_engine_port.sv
ksap_engine.sv
models.sv
