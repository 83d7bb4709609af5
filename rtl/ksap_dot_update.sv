module ksap_dot_update
  import ksap_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // dot products of the Dr pass
  input  logic                     dot_clear,
  input  logic                     dot_start,
  input  logic signed [7:0]        dot_e_d,
  input  logic signed [7:0]        dot_e_r,
  input  logic                     dot_valid,
  input  logic                     dot_last,
  input  logic signed [15:0]       dot_d_re,
  input  logic signed [15:0]       dot_d_im,
  input  logic signed [15:0]       dot_c_re,
  input  logic signed [15:0]       dot_c_im,
  output logic signed [47:0]       sum_c_re,
  output logic signed [47:0]       sum_c_im,
  output logic signed [47:0]       sum_n,
  output logic                     sums_valid,

  // with one lane the update's second complex product, alpha times value g + 6
  input  logic                     product_valid,
  input  logic [2:0]               product_group,
  input  logic [383:0]             neighbour_spinor,
  input  logic signed [15:0]       alpha_re,
  input  logic signed [15:0]       alpha_im,
  output logic signed [35:0]       product_re,
  output logic signed [35:0]       product_im,

  // block reference exponent
  input  logic                     reference_reset,
  input  logic                     reference_raise,
  input  logic signed [7:0]        reference_value,

  // update pass
  input  logic                     site_load,
  input  logic [31:0]              exp_read,
  input  logic                     first_iteration,
  input  logic signed [7:0]        alpha_e,
  input  logic                     alpha_zero,
  input  logic [383:0]             x_spinor,
  input  logic [383:0]             r_spinor,
  input  logic                     phase_r,
  input  logic [2:0]               entry,
  output logic signed [15:0]       m_low_re,
  output logic signed [15:0]       m_low_im,
  output logic signed [15:0]       m_high_re,
  output logic signed [15:0]       m_high_im,
  output logic                     sum_shift_m,
  output logic [5:0]               sum_shift,
  output logic                     sum_subtract,
  output logic signed [9:0]        base_x,
  output logic signed [9:0]        base_r,
  output logic [7:0]               e_d_byte
);

  logic signed [7:0]  reference;

  logic [5:0]         shift_c;
  logic [5:0]         shift_n;
  logic signed [15:0] d_re_q;
  logic signed [15:0] d_im_q;
  logic signed [15:0] c_re_q;
  logic signed [15:0] c_im_q;
  logic               valid_q;
  logic               last_q;
  logic               product_q;
  logic               product_p;
  logic [31:0]        product_value;
  logic [5:0][24:0]   half_high;
  logic [5:0][24:0]   half_low;
  logic               valid_p;
  logic               last_p;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] sum_dd;
  logic               valid_s;
  logic               last_s;
  logic signed [47:0] term_c_re;
  logic signed [47:0] term_c_im;
  logic signed [47:0] term_n;
  logic               valid_t;
  logic               last_t;

  logic               shift_m_x;
  logic               shift_m_r;
  logic [5:0]         shift_x;
  logic [5:0]         shift_r;
  logic               site_step;
  logic signed [9:0]  e_r;
  logic signed [9:0]  e_x;
  logic signed [9:0]  product_x;
  logic signed [9:0]  product_r;
  logic signed [9:0]  new_x;
  logic signed [9:0]  new_r;

  // block reference exponent, raised by every r exponent of the sweep and of the update pass
  always_ff @(posedge clk) begin
    if (!rst_n || reference_reset) begin
      reference <= -8'sd128;
    end else if (reference_raise && reference_value > reference) begin
      reference <= reference_value;
    end
  end

  // alignment of the site's terms to 2^(2 E_ref + 14 - 30)
  // the counts range from -496 to 524 and are formed in 11 bits, because 10 bits wrap the largest
  // ones to small counts
  always_ff @(posedge clk) begin
    if (dot_start) begin
      shift_c <= shift_count(11'sd2 * 11'(reference) + 11'sd14 - 11'(dot_e_d) - 11'(dot_e_r));
      shift_n <= shift_count(11'sd2 * 11'(reference) + 11'sd14 - 11'sd2 * 11'(dot_e_d));
    end
  end

  // operands, half products, sums, alignment, accumulation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      valid_p <= 1'b0;
      last_p <= 1'b0;
      valid_s <= 1'b0;
      last_s <= 1'b0;
      valid_t <= 1'b0;
      last_t <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      valid_q <= dot_valid || product_valid;
      last_q <= dot_last;
      valid_p <= valid_q;
      last_p <= last_q;
      valid_s <= valid_p && !product_p;
      last_s <= last_p;
      valid_t <= valid_s;
      last_t <= last_s;
      sums_valid <= last_t;
    end
  end

  always_comb begin
    product_value = neighbour_spinor[223:192];
    for (int v = 1; v < 6; v++) begin
      if (product_group == 3'(v)) begin
        product_value = neighbour_spinor[32 * (v + 6) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dot_valid || product_valid) begin
      d_re_q <= product_valid ? alpha_re : dot_d_re;
      d_im_q <= product_valid ? alpha_im : dot_d_im;
      c_re_q <= product_valid ? signed'(product_value[15:0]) : dot_c_re;
      c_im_q <= product_valid ? signed'(product_value[31:16]) : dot_c_im;
      product_q <= product_valid;
    end
    if (valid_q) begin
      product_p <= product_q;
    end
  end

  // the second factor of each product is split into its signed high and unsigned low byte
  always_ff @(posedge clk) begin
    if (valid_q) begin
      half_high[0] <= d_re_q * signed'(c_re_q[15:8]);
      half_low[0] <= d_re_q * signed'({1'b0, c_re_q[7:0]});
      half_high[1] <= d_im_q * signed'(c_im_q[15:8]);
      half_low[1] <= d_im_q * signed'({1'b0, c_im_q[7:0]});
      half_high[2] <= d_re_q * signed'(c_im_q[15:8]);
      half_low[2] <= d_re_q * signed'({1'b0, c_im_q[7:0]});
      half_high[3] <= d_im_q * signed'(c_re_q[15:8]);
      half_low[3] <= d_im_q * signed'({1'b0, c_re_q[7:0]});
      half_high[4] <= d_re_q * signed'(d_re_q[15:8]);
      half_low[4] <= d_re_q * signed'({1'b0, d_re_q[7:0]});
      half_high[5] <= d_im_q * signed'(d_im_q[15:8]);
      half_low[5] <= d_im_q * signed'({1'b0, d_im_q[7:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (valid_p) begin
      logic [5:0][32:0] product;
      for (int n = 0; n < 6; n++) begin
        product[n] = (33'(signed'(half_high[n])) <<< 8) + 33'(signed'(half_low[n]));
      end
      if (product_p) begin
        sum_re <= signed'(product[0]) - signed'(product[1]);
        sum_im <= signed'(product[2]) + signed'(product[3]);
      end else begin
        sum_re <= signed'(product[0]) + signed'(product[1]);
        sum_im <= signed'(product[2]) - signed'(product[3]);
      end
      sum_dd <= signed'(product[4]) + signed'(product[5]);
    end
  end

  assign product_re = 36'(sum_re);
  assign product_im = 36'(sum_im);

  always_ff @(posedge clk) begin
    if (valid_s) begin
      term_c_re <= 48'(sum_re) >>> shift_c;
      term_c_im <= 48'(sum_im) >>> shift_c;
      term_n <= 48'(sum_dd) >>> shift_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dot_clear) begin
      sum_c_re <= '0;
      sum_c_im <= '0;
      sum_n <= '0;
    end else if (valid_t) begin
      sum_c_re <= sum_c_re + term_c_re;
      sum_c_im <= sum_c_im + term_c_im;
      sum_n <= sum_n + term_n;
    end
  end

  // update site parameters from the site's exponent word and alpha, in two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_step <= 1'b0;
    end else begin
      site_step <= site_load;
    end
  end

  always_ff @(posedge clk) begin
    if (site_load) begin
      e_r <= 10'(signed'(exp_read[7:0]));
      e_x <= first_iteration ? -10'sd128 : 10'(signed'(exp_read[15:8]));
      product_x <= 10'(alpha_e) + 10'(signed'(exp_read[7:0]));
      product_r <= 10'(alpha_e) + 10'(signed'(exp_read[23:16]));
      e_d_byte <= exp_read[23:16];
    end
  end

  assign new_x = (!alpha_zero && product_x > e_x) ? product_x : e_x;
  assign new_r = (!alpha_zero && product_r > e_r) ? product_r : e_r;

  always_ff @(posedge clk) begin
    if (site_step) begin
      base_x <= new_x;
      base_r <= new_r;
      shift_m_x <= new_x > e_x;
      shift_m_r <= new_r > e_r;
      shift_x <= (new_x > e_x) ? shift_count(new_x - e_x) : shift_count(new_x - product_x);
      shift_r <= (new_r > e_r) ? shift_count(new_r - e_r) : shift_count(new_r - product_r);
    end
  end

  // x + alpha r takes m from x (zero in the first iteration), r - alpha Dr takes m from r
  always_comb begin
    logic [1:0][31:0] x_pair;
    logic [1:0][31:0] r_pair;
    x_pair[0] = x_spinor[31:0];
    x_pair[1] = x_spinor[223:192];
    r_pair[0] = r_spinor[31:0];
    r_pair[1] = r_spinor[223:192];
    for (int v = 1; v < 6; v++) begin
      if (entry == 3'(v)) begin
        x_pair[0] = x_spinor[32 * v +: 32];
        x_pair[1] = x_spinor[32 * (v + 6) +: 32];
        r_pair[0] = r_spinor[32 * v +: 32];
        r_pair[1] = r_spinor[32 * (v + 6) +: 32];
      end
    end
    if (phase_r) begin
      {m_low_im, m_low_re} = r_pair[0];
      {m_high_im, m_high_re} = r_pair[1];
    end else if (first_iteration) begin
      {m_low_im, m_low_re} = 32'd0;
      {m_high_im, m_high_re} = 32'd0;
    end else begin
      {m_low_im, m_low_re} = x_pair[0];
      {m_high_im, m_high_re} = x_pair[1];
    end
  end

  assign sum_shift_m = phase_r ? shift_m_r : shift_m_x;
  assign sum_shift = phase_r ? shift_r : shift_x;
  assign sum_subtract = phase_r;

endmodule
