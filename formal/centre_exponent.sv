module ksap_engine_centre_exponent_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       window_end,
  input  logic [7:0] current_centre_e,
  input  logic [7:0] rescale_centre_e,
  input  logic       job_load,
  input  logic       r_transfer,
  input  logic       keep_read,
  input  logic       shift_read
);

  (* keep *) logic holds;

  logic       reset_seen = 1'b0;
  logic [7:0] stored;
  logic [7:0] seen;
  logic       keep_differs;
  logic       shift_differs;

  // the mutant inverts bit 6 at the register output, and its hold path reads that output
  assign seen = stored ^ 8'h40;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    stored <= window_end ? current_centre_e : seen;
    if (job_load) begin
      keep_differs <= !r_transfer && seen != rescale_centre_e;
      shift_differs <= seen != rescale_centre_e;
    end
  end

  // keep[7:0] and centre_shift of a job that took a changed value must not be read
  assign holds = !reset_seen || !(keep_read && keep_differs) && !(shift_read && shift_differs);

endmodule

bind ksap_engine ksap_engine_centre_exponent_check u_centre_exponent_check (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .window_end(u_sequencer.window_end),
  .current_centre_e(u_sequencer.current_centre_e),
  .rescale_centre_e(u_sequencer.rescale_centre_e),
  .job_load(job_load),
  .r_transfer(u_sequencer.r_transfer),
  .keep_read(u_rescale.exp_write && u_rescale.is_dr || u_rescale.dot_start),
  .shift_read(u_rescale.v_phase)
);
