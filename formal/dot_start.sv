module ksap_dot_update_dot_start_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              dot_start,
  input  logic              valid_s,
  input  logic signed [7:0] reference,
  input  logic signed [7:0] dot_e_d,
  input  logic signed [7:0] dot_e_r
);

  (* keep *) logic holds;

  logic                    reset_seen = 1'b0;
  logic signed [2:0][7:0]  at_start;
  logic signed [2:0][7:0]  at_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    // the design loads its shift counts from the start cycle, the mutant from every other one
    if (dot_start) begin
      at_start <= {reference, dot_e_d, dot_e_r};
    end else begin
      at_other <= {reference, dot_e_d, dot_e_r};
    end
  end

  assign holds = !(reset_seen && valid_s) || at_other == at_start;

endmodule

bind ksap_dot_update ksap_dot_update_dot_start_check u_dot_start_check (
  .clk(clk),
  .rst_n(rst_n),
  .dot_start(dot_start),
  .valid_s(valid_s),
  .reference(reference),
  .dot_e_d(dot_e_d),
  .dot_e_r(dot_e_r)
);
