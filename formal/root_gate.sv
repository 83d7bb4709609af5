module ksap_engine_root_gate_check (
  input  logic clk,
  input  logic rst_n,
  input  logic core_enable,
  input  logic any_macro_enable,
  input  logic read_data_taken,
  input  logic port_solving,
  input  logic sequencer_busy,
  input  logic rescale_active,
  input  logic counters_in_range
);

  (* keep *) logic idle_checked;
  (* keep *) logic holds;
  (* keep *) logic schedule_holds;

  logic reset_seen = 1'b0;
  logic idle_before = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    idle_before <= reset_seen && !core_enable;
  end

  // cycles in which the root gate would be closed; the register check on them is added to the
  // flattened netlist by fixed_point.py
  assign idle_checked = reset_seen && !core_enable;
  assign holds = !(idle_checked && any_macro_enable) && !(idle_before && read_data_taken);

  // the sequencer runs exactly while the port solves, the rescaling unit only while the
  // sequencer runs, and no counter is past its last value
  assign schedule_holds = !reset_seen || (sequencer_busy == port_solving && (sequencer_busy || !rescale_active)
                                          && counters_in_range);

endmodule

bind ksap_engine ksap_engine_root_gate_check u_root_gate_check (
  .clk(clk),
  .rst_n(core_rst_n),
  .core_enable(core_enable),
  .any_macro_enable(link_ce != 9'd0 || r_ce != 3'd0 || x_ce != 3'd0 || dr_ce != 3'd0 || exp_ce),
  .read_data_taken(link_load || neighbour_load || centre_load || x_load || exp_load || u_port.read_pending),
  .port_solving(u_port.state == 3'd4),
  .sequencer_busy(u_sequencer.state != 3'd0),
  .rescale_active(u_rescale.active),
  .counters_in_range(u_port.reset_tail <= 5'd16 && u_sequencer.update_cycle <= 5'd16
                     && (u_sequencer.state != 3'd3 || u_sequencer.update_site < 9'd256
                         || u_sequencer.update_site == 9'd256 && u_sequencer.update_cycle <= 5'd12)
                     && (u_sequencer.state != 3'd1 || u_sequencer.window >= -10'sd1 && u_sequencer.window <= 10'sd256
                         && u_sequencer.phase <= u_sequencer.last_phase)
                     && (!u_rescale.active || u_rescale.cycle <= u_rescale.end_at))
);
