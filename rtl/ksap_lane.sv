module ksap_lane
  import ksap_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [287:0]        link,
  input  logic [383:0]        spinor,
  input  logic signed [15:0]  alpha_re,
  input  logic signed [15:0]  alpha_im,

  input  logic                valid,
  input  logic                update,
  input  logic [1:0]          mu,
  input  logic                backward,
  input  logic [2:0]          row,
  input  logic [1:0]          column,
  input  logic [3:0]          value,

  output logic signed [35:0]  row_re,
  output logic signed [35:0]  row_im
);

  logic [2:0]         lane_row;
  logic               spin;
  logic [1:0]         colour;
  logic [1:0]         element_row;
  logic [1:0]         element_column;
  logic [3:0]         element;
  logic [31:0]        element_value;
  logic signed [16:0] h_re;
  logic signed [16:0] h_im;

  // operand stage registers
  logic signed [15:0] u_re_q;
  logic signed [15:0] u_im_q;
  logic signed [16:0] h_re_q;
  logic signed [16:0] h_im_q;
  logic               conjugate_q;
  logic               first_q;
  logic               last_q;
  logic               valid_q;

  // product stage registers, each product as two halves of h
  logic signed [24:0] p_rr_high;
  logic signed [24:0] p_rr_low;
  logic signed [24:0] p_ii_high;
  logic signed [24:0] p_ii_low;
  logic signed [24:0] p_ri_high;
  logic signed [24:0] p_ri_low;
  logic signed [24:0] p_ir_high;
  logic signed [24:0] p_ir_low;
  logic               conjugate_p;
  logic               first_p;
  logic               last_p;
  logic               valid_p;

  logic signed [35:0] p_rr;
  logic signed [35:0] p_ii;
  logic signed [35:0] p_ri;
  logic signed [35:0] p_ir;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;

  // row (a, i) of this lane
  assign lane_row = 3'(INDEX * ROWS_PER_LANE) + 3'(row);
  assign spin = update ? ((value % 4'd6) >= 4'd3) : (lane_row >= 3'd3);
  assign colour = update ? 2'(value % 4'd3) : 2'(lane_row % 3'd3);

  // the backward term takes the conjugate transpose
  assign element_row = backward ? column : colour;
  assign element_column = backward ? colour : column;
  assign element = 4'(3 * element_row) + 4'(element_column);

  always_comb begin
    element_value = link[31:0];
    for (int e = 1; e < 9; e++) begin
      if (element == 4'(e)) begin
        element_value = link[32 * e +: 32];
      end
    end
  end

  ksap_projection u_projection (
    .spinor(spinor),
    .update(update),
    .mu(mu),
    .backward(backward),
    .spin(spin),
    .upper(value >= 4'd6),
    .colour(update ? colour : column),
    .h_re(h_re),
    .h_im(h_im)
  );

  // operand stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      u_re_q <= update ? alpha_re : signed'(element_value[15:0]);
      u_im_q <= update ? alpha_im : signed'(element_value[31:16]);
      h_re_q <= h_re;
      h_im_q <= h_im;
      conjugate_q <= !update && backward;
      first_q <= update || (column == 2'd0);
      last_q <= update || (column == 2'd2);
    end
  end

  // product stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      p_rr_high <= u_re_q * signed'(h_re_q[16:8]);
      p_rr_low <= u_re_q * signed'({1'b0, h_re_q[7:0]});
      p_ii_high <= u_im_q * signed'(h_im_q[16:8]);
      p_ii_low <= u_im_q * signed'({1'b0, h_im_q[7:0]});
      p_ri_high <= u_re_q * signed'(h_im_q[16:8]);
      p_ri_low <= u_re_q * signed'({1'b0, h_im_q[7:0]});
      p_ir_high <= u_im_q * signed'(h_re_q[16:8]);
      p_ir_low <= u_im_q * signed'({1'b0, h_re_q[7:0]});
      conjugate_p <= conjugate_q;
      first_p <= first_q;
      last_p <= last_q;
    end
  end

  // accumulate stage, which also joins the halves
  assign p_rr = (36'(p_rr_high) <<< 8) + 36'(p_rr_low);
  assign p_ii = (36'(p_ii_high) <<< 8) + 36'(p_ii_low);
  assign p_ri = (36'(p_ri_high) <<< 8) + 36'(p_ri_low);
  assign p_ir = (36'(p_ir_high) <<< 8) + 36'(p_ir_low);

  always_comb begin
    if (conjugate_p) begin
      sum_re = p_rr + p_ii;
      sum_im = p_ri - p_ir;
    end else begin
      sum_re = p_rr - p_ii;
      sum_im = p_ri + p_ir;
    end
    if (!first_p) begin
      sum_re = sum_re + acc_re;
      sum_im = sum_im + acc_im;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_p) begin
      acc_re <= sum_re;
      acc_im <= sum_im;
    end
    if (valid_p && last_p) begin
      row_re <= sum_re;
      row_im <= sum_im;
    end
  end

endmodule
