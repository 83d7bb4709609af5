module ksap_rescale_exponent_stage_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              x2,
  input  logic              emitting,
  input  logic [5:0]        low,
  input  logic signed [9:0] base
);

  (* keep *) logic holds;

  logic              reset_seen = 1'b0;
  logic [5:0]        low_at_x2;
  logic signed [9:0] base_at_x2;
  logic [5:0]        low_before;
  logic signed [9:0] base_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (x2) begin
      low_at_x2 <= low;
      base_at_x2 <= base;
    end
    // the mutant loads k_q, threshold_q and e_q in every cycle
    low_before <= low;
    base_before <= base;
  end

  assign holds = !(reset_seen && emitting) || (low_before == low_at_x2 && base_before == base_at_x2);

endmodule

bind ksap_rescale ksap_rescale_exponent_stage_check u_exponent_stage_check (
  .clk(clk),
  .rst_n(rst_n),
  .x2(x2),
  .emitting(emitting),
  .low(low),
  .base(base)
);
