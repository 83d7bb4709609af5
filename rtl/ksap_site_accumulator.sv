module ksap_site_accumulator
  import ksap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0][35:0]      row_re,
  input  logic [LANES-1:0][35:0]      row_im,
  input  logic signed [35:0]          high_re,
  input  logic signed [35:0]          high_im,

  // one row of the hopping sum
  input  logic                        row_valid,
  input  logic [1:0]                  row_lane,
  input  logic                        row_spin,
  input  logic [1:0]                  row_colour,
  input  logic [1:0]                  row_mu,
  input  logic                        row_backward,
  input  logic                        row_masked,
  input  logic [5:0]                  row_shift,

  // update sums, value low (0 to 5, lane 0) and value high (6 to 11)
  input  logic                        sum_low_valid,
  input  logic                        sum_high_valid,
  input  logic [2:0]                  sum_entry,
  input  logic signed [15:0]          m_low_re,
  input  logic signed [15:0]          m_low_im,
  input  logic signed [15:0]          m_high_re,
  input  logic signed [15:0]          m_high_im,
  input  logic                        sum_shift_m,
  input  logic [5:0]                  sum_shift,
  input  logic                        sum_subtract,

  input  logic                        transfer,
  output logic [11:0][1:0][39:0]      front_next
);

  logic signed [35:0] g_re;
  logic signed [35:0] g_im;
  logic               target_upper;
  logic               rotate;
  logic               negate;
  logic [3:0]         row_negate;
  logic [3:0]         sticky;
  logic [3:0][36:0]   shift_in;
  logic [3:0][36:0]   pass_in;
  logic [5:0]         amount;

  // shift stage registers
  logic [3:0][39:0]   shifted_q;
  logic [3:0][36:0]   pass_q;
  logic               low_valid_q;
  logic               high_valid_q;
  logic [2:0]         low_entry_q;
  logic [2:0]         high_entry_q;
  logic               update_q;
  logic               negate_base_q;
  logic [3:0]         negate_shifted_q;
  logic [3:0]         carry_q;

  logic [11:0][1:0][39:0] front;
  logic [1:0][39:0]       base_low;
  logic [1:0][39:0]       base_high;
  logic [1:0][39:0]       sum_low;
  logic [1:0][39:0]       sum_high;

  // the row goes to spin a and, reconstructed, to spin 2 or 3
  always_comb begin
    g_re = row_re[0];
    g_im = row_im[0];
    for (int l = 1; l < LANES; l++) begin
      if (row_lane == 2'(l)) begin
        g_re = row_re[l];
        g_im = row_im[l];
      end
    end
  end

  assign target_upper = row_spin ^ (row_mu < 2'd2);
  assign rotate = (row_mu == 2'd0) || (row_mu == 2'd2);
  assign negate = !row_backward ^ ((row_mu == 2'd0) || (((row_mu == 2'd1) || (row_mu == 2'd2)) && !row_spin));

  // update: x + alpha r or r - alpha Dr, only one side of each sum needs a shift
  always_comb begin
    logic [3:0][36:0] p_part;
    logic [3:0][36:0] m_part;
    p_part[0] = 37'(signed'(row_re[0]));
    p_part[1] = 37'(signed'(row_im[0]));
    p_part[2] = 37'(high_re);
    p_part[3] = 37'(high_im);
    m_part[0] = 37'(signed'({m_low_re, 15'd0}));
    m_part[1] = 37'(signed'({m_low_im, 15'd0}));
    m_part[2] = 37'(signed'({m_high_re, 15'd0}));
    m_part[3] = 37'(signed'({m_high_im, 15'd0}));
    if (row_valid) begin
      shift_in[0] = 37'(g_re);
      shift_in[1] = 37'(g_im);
      shift_in[2] = 37'(rotate ? g_im : g_re);
      shift_in[3] = 37'(rotate ? g_re : g_im);
      pass_in = '0;
      amount = row_shift;
    end else begin
      for (int n = 0; n < 4; n++) begin
        shift_in[n] = sum_shift_m ? m_part[n] : p_part[n];
        pass_in[n] = sum_shift_m ? p_part[n] : m_part[n];
      end
      amount = sum_shift;
    end
  end

  // the reconstructed spin is the row times +-1 or +-i, and i maps (re, im) to (-im, re)
  assign row_negate = {negate, rotate ^ negate, 2'b00};

  // a negated term is added as ~(x >>> k) + 1 - sticky, which equals (-x) >>> k
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sticky[n] = (shift_in[n] & ~(37'h1fffffffff << amount)) != 37'd0;
    end
  end

  // shift stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid_q <= 1'b0;
      high_valid_q <= 1'b0;
    end else begin
      low_valid_q <= (row_valid && !row_masked) || sum_low_valid;
      high_valid_q <= (row_valid && !row_masked) || sum_high_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid || sum_low_valid || sum_high_valid) begin
      for (int n = 0; n < 4; n++) begin
        shifted_q[n] <= 40'(signed'(shift_in[n]) >>> amount);
      end
      pass_q <= pass_in;
      update_q <= !row_valid;
      if (row_valid) begin
        low_entry_q <= 3'(3 * row_spin) + 3'(row_colour);
        high_entry_q <= 3'(3 * target_upper) + 3'(row_colour);
      end else begin
        low_entry_q <= sum_entry;
        high_entry_q <= sum_entry;
      end
      negate_base_q <= !row_valid && sum_subtract && sum_shift_m;
      for (int n = 0; n < 4; n++) begin
        if (row_valid) begin
          negate_shifted_q[n] <= row_negate[n];
          carry_q[n] <= row_negate[n] && !sticky[n];
        end else begin
          negate_shifted_q[n] <= sum_subtract && !sum_shift_m;
          carry_q[n] <= sum_subtract;
        end
      end
    end
  end

  // accumulate stage
  always_comb begin
    if (update_q) begin
      base_low[0] = 40'(signed'(pass_q[0]));
      base_low[1] = 40'(signed'(pass_q[1]));
      base_high[0] = 40'(signed'(pass_q[2]));
      base_high[1] = 40'(signed'(pass_q[3]));
    end else begin
      base_low = front[0];
      base_high = front[6];
      for (int v = 1; v < 6; v++) begin
        if (low_entry_q == 3'(v)) begin
          base_low = front[v];
        end
        if (high_entry_q == 3'(v)) begin
          base_high = front[6 + v];
        end
      end
    end
    for (int part = 0; part < 2; part++) begin
      sum_low[part] = (base_low[part] ^ {40{negate_base_q}}) + (shifted_q[part] ^ {40{negate_shifted_q[part]}})
                    + 40'(carry_q[part]);
      sum_high[part] = (base_high[part] ^ {40{negate_base_q}})
                     + (shifted_q[2 + part] ^ {40{negate_shifted_q[2 + part]}}) + 40'(carry_q[2 + part]);
    end
  end

  always_comb begin
    front_next = front;
    for (int v = 0; v < 6; v++) begin
      if (low_valid_q && low_entry_q == 3'(v)) begin
        front_next[v] = sum_low;
      end
      if (high_valid_q && high_entry_q == 3'(v)) begin
        front_next[6 + v] = sum_high;
      end
    end
  end

  // the front bank is handed over whole and cleared for the next site
  always_ff @(posedge clk) begin
    if (!rst_n || transfer) begin
      front <= '0;
    end else begin
      front <= front_next;
    end
  end

endmodule
