module ksap_rescale_x_exponent_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              exp_write,
  input  logic              is_dr,
  input  logic signed [7:0] e_q,
  input  logic signed [7:0] x_exponent
);

  (* keep *) logic holds;

  logic              reset_seen = 1'b0;
  logic signed [7:0] e_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    // the mutant copies e_q in every cycle
    e_before <= e_q;
  end

  assign holds = !(reset_seen && exp_write && !is_dr) || e_before == x_exponent;

endmodule

bind ksap_rescale ksap_rescale_x_exponent_check u_x_exponent_check (
  .clk(clk),
  .rst_n(rst_n),
  .exp_write(exp_write),
  .is_dr(is_dr),
  .e_q(e_q),
  .x_exponent(x_exponent)
);
