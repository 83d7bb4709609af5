module ksap_reciprocal
  import ksap_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic signed [47:0]   sum_c_re,
  input  logic signed [47:0]   sum_c_im,
  input  logic signed [47:0]   sum_n,

  output logic                 update_go,
  output logic signed [15:0]   alpha_re,
  output logic signed [15:0]   alpha_im,
  output logic signed [7:0]    alpha_e,
  output logic                 alpha_zero,
  output logic                 zero_norm
);

  logic [6:0]         stage;
  logic [5:0]         shift_n;
  logic [5:0]         shift_c;
  logic [47:0]        n_coarse;
  logic [47:0]        c_re_coarse;
  logic [47:0]        c_im_coarse;
  logic [47:0]        n_normal;
  logic [47:0]        c_re_normal;
  logic [47:0]        c_im_normal;

  logic [15:0]        f_q;
  logic [5:0]         n_q;
  logic [5:0]         m_q;
  logic signed [15:0] c_re_q;
  logic signed [15:0] c_im_q;
  logic               zero_q;
  logic [15:0]        y0_q;
  logic [17:0]        q_q;
  logic [15:0]        y1_q;
  logic [15:0]        seed;

  logic signed [16:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [27:0] first_low_q;
  logic signed [25:0] first_high_q;
  logic signed [27:0] second_low_q;
  logic signed [25:0] second_high_q;
  logic signed [35:0] product;
  logic signed [35:0] second_product;

  // normalize (two cycles, with the seed), F Y0 (two cycles, with Q), Y0 Q (two cycles), c Y1 (two cycles)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:0], start};
    end
  end

  assign update_go = stage[4];

  // normalize N to a leading one at bit 46, and C by its larger part: counts and the shift by
  // whole bytes in the first cycle, the rest of the shift and the seed in the second
  always_comb begin
    shift_n = sign_bits48(sum_n);
    shift_c = sign_bits48({1'b0, (sum_c_re[46:0] ^ {47{sum_c_re[47]}}) | (sum_c_im[46:0] ^ {47{sum_c_im[47]}})});
  end

  always_ff @(posedge clk) begin
    if (start) begin
      n_q <= shift_n;
      m_q <= shift_c;
      n_coarse <= sum_n << {shift_n[5:3], 3'd0};
      c_re_coarse <= sum_c_re << {shift_c[5:3], 3'd0};
      c_im_coarse <= sum_c_im << {shift_c[5:3], 3'd0};
      zero_q <= sum_n == 48'd0;
    end
  end

  assign n_normal = n_coarse << n_q[2:0];
  assign c_re_normal = c_re_coarse << m_q[2:0];
  assign c_im_normal = c_im_coarse << m_q[2:0];

  // seed Y0 = 2^23 / (129 + 2j)
  always_comb begin
    seed = 16'd0;
    for (int j = 0; j < 64; j++) begin
      if (n_normal[45:40] == 6'(j)) begin
        seed = 16'((32'd1 << 23) / (129 + 2 * j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      f_q <= n_normal[46:31];
      c_re_q <= c_re_normal[47:32];
      c_im_q <= c_im_normal[47:32];
      y0_q <= seed;
    end
  end

  // one multiplier in two stages for the Newton step and a_re, a second one for a_im
  always_comb begin
    operand_a = 17'(signed'({1'b0, y0_q}));
    operand_b = 19'(signed'({1'b0, f_q}));
    if (stage[3]) begin
      operand_b = 19'(signed'({1'b0, q_q}));
    end
    if (stage[5]) begin
      operand_a = 17'(c_re_q);
      operand_b = 19'(signed'({1'b0, y1_q}));
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1] || stage[3] || stage[5]) begin
      first_low_q <= operand_a * signed'({1'b0, operand_b[9:0]});
      first_high_q <= operand_a * signed'(operand_b[18:10]);
    end
    if (stage[5]) begin
      second_low_q <= 17'(c_im_q) * signed'({1'b0, y1_q[9:0]});
      second_high_q <= 17'(c_im_q) * signed'({1'b0, y1_q[15:10]});
    end
  end

  assign product = (36'(first_high_q) <<< 10) + 36'(first_low_q);
  assign second_product = (36'(second_high_q) <<< 10) + 36'(second_low_q);

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      q_q <= 18'(((36'd1 << 32) - product) >> 15);
    end
    if (stage[4]) begin
      y1_q <= product[31:16];
    end
  end

  // alpha = 0 when |Dr|^2 = 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_re <= '0;
      alpha_im <= '0;
      alpha_e <= '0;
    end else if (stage[6]) begin
      alpha_re <= zero_q ? 16'sd0 : 16'(product >>> 16);
      alpha_im <= zero_q ? 16'sd0 : 16'(second_product >>> 16);
      alpha_e <= zero_q ? 8'sd0 : 8'(8'(n_q) - 8'(m_q) + 8'sd1);
    end
  end

  assign alpha_zero = alpha_re == 16'sd0 && alpha_im == 16'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_norm <= 1'b0;
    end else begin
      zero_norm <= stage[1] && zero_q;
    end
  end

endmodule
