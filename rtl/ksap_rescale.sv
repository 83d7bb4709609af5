module ksap_rescale
  import ksap_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // a job starts with the bank load
  input  logic                     load,
  input  logic [11:0][1:0][39:0]   front_next,
  input  logic [1:0]               job_kind,
  input  logic signed [9:0]        job_base,
  input  logic [5:0]               job_centre_shift,
  input  logic [7:0]               job_site,
  input  logic [15:0]              job_keep,
  input  logic                     job_last,

  input  logic signed [15:0]       kappa,
  input  logic [383:0]             centre,

  output logic [383:0]             out_word,
  output logic [2:0]               word_write,
  output logic [1:0]               word_kind,
  output logic [7:0]               word_site,

  output logic                     exp_write,
  output logic [1:0]               exp_kind,
  output logic [7:0]               exp_site,
  output logic [31:0]              exp_word,

  output logic                     dot_start,
  output logic signed [7:0]        dot_e_d,
  output logic signed [7:0]        dot_e_r,
  output logic                     dot_valid,
  output logic                     dot_last,
  output logic signed [15:0]       dot_d_re,
  output logic signed [15:0]       dot_d_im,
  output logic signed [15:0]       dot_c_re,
  output logic signed [15:0]       dot_c_im
);

  // job cycles: a Dr job forms V in 0-13, finds the exponent in 14-15 and sends one value
  // a cycle in 16-27; an x or r job finds the exponent in 0-1 and sends two values a cycle in 2-7
  localparam int DR_EMIT = 16;
  localparam int DR_END = 27;
  localparam int UPDATE_EMIT = 2;
  localparam int UPDATE_END = 7;

  logic                    active;
  logic [4:0]              cycle;
  logic [1:0]              kind;
  logic signed [9:0]       base;
  logic [5:0]              centre_shift;
  logic [7:0]              site;
  logic [15:0]             keep;
  logic                    last;
  logic                    is_dr;
  logic [4:0]              emit_at;
  logic [4:0]              end_at;
  logic [4:0]              relative;
  logic                    v_phase;
  logic                    x1;
  logic                    x2;
  logic                    emitting;
  logic                    shift_bank;

  logic [11:0][1:0][39:0]  bank;

  // V phase
  logic [3:0]              centre_index;
  logic [31:0]             centre_value;
  logic [1:0][39:0]        head;
  logic signed [48:0]      kappa_low_re_q;
  logic signed [48:0]      kappa_low_im_q;
  logic signed [47:0]      kappa_high_re_q;
  logic signed [47:0]      kappa_high_im_q;
  logic signed [47:0]      v_sum_re;
  logic signed [47:0]      v_sum_im;
  logic signed [30:0]      r_re_q;
  logic signed [30:0]      r_im_q;
  logic                    k2_valid;
  logic                    k2_half;
  logic [1:0][39:0]        v_even;
  logic [1:0][39:0]        v_odd;

  // exponent stage
  logic [5:0]              low;
  logic                    rounding;
  logic [31:0]             carry_at;
  logic                    carry;
  logic signed [7:0]       k_q;
  logic signed [7:0]       threshold_q;
  logic signed [7:0]       e_q;
  logic signed [7:0]       x_exponent;

  // shift stage
  logic [1:0][15:0]        unit_a;
  logic [1:0][15:0]        unit_b;
  logic                    use_a;
  logic                    use_b;
  logic [3:0]              slot_a;
  logic [3:0]              slot_b;
  logic [39:0]             below_half;

  function automatic logic [15:0] shift_value(logic [39:0] value, logic signed [7:0] k,
                                                logic signed [7:0] threshold, logic round,
                                                logic [39:0] below);
    logic signed [56:0] wide;
    logic signed [8:0]  count;
    logic [16:0]        shifted;
    logic               up;
    logic               overflow;
    logic [15:0]        result;
    count = 9'(k) + 9'sd16;
    wide = {value, 17'd0};
    if (count < 0) begin
      shifted = 17'd0;
    end else begin
      shifted = 17'(wide >>> count);
    end

    // nearest even: shifted[0] is the half bit, below marks the bits under it
    up = round && shifted[0] && (shifted[1] || (value & below) != 40'd0);
    result = shifted[16:1] + 16'(up);

    // A positive value that rounds up to 2^15 saturates, which happens only at exponent 127.
    // It is 0x7fff with the half bit set, so the test needs no increment.
    overflow = round && !value[39] && &shifted[15:0];
    if ((value != 40'd0 && signed'(9'(sign_bits40(value))) < 9'(threshold)) || overflow) begin
      result = value[39] ? 16'h8000 : 16'h7fff;
    end
    return result;
  endfunction

  assign is_dr = kind == JOB_DR;
  assign emit_at = is_dr ? 5'(DR_EMIT) : 5'(UPDATE_EMIT);
  assign end_at = is_dr ? 5'(DR_END) : 5'(UPDATE_END);
  assign relative = cycle - emit_at;
  assign v_phase = active && is_dr && cycle < 5'd14;
  assign x1 = active && cycle == emit_at - 5'd2;
  assign x2 = active && cycle == emit_at - 5'd1;
  assign emitting = active && cycle >= emit_at && cycle <= end_at;

  // job state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (load) begin
      active <= 1'b1;
      cycle <= '0;
    end else if (active) begin
      active <= cycle != end_at;
      cycle <= cycle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      kind <= job_kind;
      base <= job_base;
      centre_shift <= job_centre_shift;
      site <= job_site;
      keep <= job_keep;
      last <= job_last;
    end
  end

  // value bank, shifted two entries at a time toward the head
  assign shift_bank = (v_phase && cycle[0]) || (emitting && (!is_dr || relative[0]));

  always_ff @(posedge clk) begin
    if (load) begin
      bank <= front_next;
    end else if (shift_bank) begin
      for (int v = 0; v < 10; v++) begin
        bank[v] <= bank[v + 2];
      end
      bank[10] <= v_even;
      bank[11] <= v_odd;
    end
  end

  // Dr = r - kappa H, one value a cycle
  assign centre_index = is_dr && cycle >= 5'd16 ? 4'(cycle - 5'd16) : 4'(cycle);
  always_comb begin
    centre_value = centre[31:0];
    for (int v = 1; v < 12; v++) begin
      if (centre_index == 4'(v)) begin
        centre_value = centre[32 * v +: 32];
      end
    end
  end
  assign head = bank[cycle[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k2_valid <= 1'b0;
    end else begin
      k2_valid <= v_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (v_phase) begin
      kappa_low_re_q <= signed'(head[0]) * signed'({1'b0, kappa[7:0]});
      kappa_low_im_q <= signed'(head[1]) * signed'({1'b0, kappa[7:0]});
      kappa_high_re_q <= signed'(head[0]) * signed'(kappa[15:8]);
      kappa_high_im_q <= signed'(head[1]) * signed'(kappa[15:8]);
      r_re_q <= signed'({centre_value[15:0], 15'd0}) >>> centre_shift;
      r_im_q <= signed'({centre_value[31:16], 15'd0}) >>> centre_shift;
      k2_half <= cycle[0];
    end
  end

  // V = R - ((high 2^8 + low) >>> 15), written as one sum: (2^7 R - high - (low >>> 8) + 127) >>> 7
  assign v_sum_re = (48'(r_re_q) <<< 7) - 48'(kappa_high_re_q) - 48'(kappa_low_re_q >>> 8) + 48'sd127;
  assign v_sum_im = (48'(r_im_q) <<< 7) - 48'(kappa_high_im_q) - 48'(kappa_low_im_q >>> 8) + 48'sd127;

  always_ff @(posedge clk) begin
    if (k2_valid && !k2_half) begin
      v_even[0] <= 40'(v_sum_re >>> 7);
      v_even[1] <= 40'(v_sum_im >>> 7);
    end
    if (k2_valid && k2_half) begin
      v_odd[0] <= 40'(v_sum_re >>> 7);
      v_odd[1] <= 40'(v_sum_im >>> 7);
    end
  end

  // exponent stage over all 24 values: the fewest redundant sign bits of any value is the
  // count of the OR of the values' bits that differ from their sign
  always_ff @(posedge clk) begin
    if (x1) begin
      logic [39:0] differ;
      differ = '0;
      for (int v = 0; v < 12; v++) begin
        for (int part = 0; part < 2; part++) begin
          differ = differ | (bank[v][part] ^ {40{bank[v][part][39]}});
        end
      end
      low <= sign_bits40({1'b0, differ[38:0]});
    end
  end

  // r and Dr round to nearest even, x truncates
  assign rounding = kind != JOB_X;

  // Rounding carries out of 0x7fff only for a positive value with the fewest sign bits whose
  // next 16 bits are all ones. The test is made on the bank for every sign-bit count at once,
  // beside the count itself, so that low only picks one flag.
  always_comb begin
    carry_at = '0;
    for (int count = 0; count < 24; count++) begin
      for (int v = 0; v < 12; v++) begin
        for (int part = 0; part < 2; part++) begin
          if (!bank[v][part][39] && &bank[v][part][38 - count -: 16]) begin
            carry_at[count] = 1'b1;
          end
        end
      end
    end
  end

  assign carry = rounding && !low[5] && carry_at[low[4:0]];

  // Each case takes its k, threshold (24 - k) and e straight from base and low, so that the
  // carry only selects among them. The clamps act on e = base - 15 + (24 - low).
  always_ff @(posedge clk) begin
    if (x2) begin
      logic signed [9:0] e;
      e = base + 10'sd9 - 10'(low);
      if (e < -10'sd128) begin
        k_q <= 8'(-10'sd113 - base);
        threshold_q <= 8'(base + 10'sd137);
        e_q <= -8'sd128;
      end else if (e > 10'sd127) begin
        k_q <= 8'(10'sd142 - base);
        threshold_q <= 8'(base - 10'sd118);
        e_q <= 8'sd127;
      end else if (carry && e != 10'sd127) begin
        k_q <= 8'(10'sd25 - 10'(low));
        threshold_q <= 8'(10'(low) - 10'sd1);
        e_q <= 8'(e + 10'sd1);
      end else begin
        k_q <= 8'(10'sd24 - 10'(low));
        threshold_q <= 8'(low);
        e_q <= 8'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && kind == JOB_X && cycle == emit_at) begin
      x_exponent <= e_q;
    end
  end

  // shift stage, unit a on entry 0 and unit b on entry 1
  always_comb begin
    for (int j = 0; j < 40; j++) begin
      below_half[j] = k_q > signed'(8'(j + 1));
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      unit_a[part] = shift_value(bank[0][part], k_q, threshold_q, rounding, below_half);
      unit_b[part] = shift_value(bank[1][part], k_q, threshold_q, rounding, below_half);
    end
  end

  assign use_a = emitting && (!is_dr || !relative[0]);
  assign use_b = emitting && (!is_dr || relative[0]);
  assign slot_a = is_dr ? 4'(relative) : 4'({relative[2:0], 1'b0});
  assign slot_b = is_dr ? slot_a : slot_a + 4'd1;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 12; w++) begin
      if (use_a && slot_a == 4'(w)) begin
        out_word[32 * w +: 32] <= unit_a;
      end
      if (use_b && slot_b == 4'(w)) begin
        out_word[32 * w +: 32] <= unit_b;
      end
    end
  end

  // a word is written in the cycle after its last value, which may already belong to the next job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write <= 3'b000;
    end else begin
      word_write <= 3'b000;
      if (emitting && is_dr && relative[1:0] == 2'd3) begin
        word_write[relative[3:2]] <= 1'b1;
      end
      if (emitting && !is_dr && relative[0] == 1'b1) begin
        word_write[relative[2:1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emitting) begin
      word_kind <= kind;
      word_site <= site;
    end
  end

  assign exp_write = active && cycle == emit_at && kind != JOB_X;
  assign exp_kind = kind;
  assign exp_site = site;
  assign exp_word = is_dr ? {8'd0, e_q, keep} : {8'd0, keep[15:8], x_exponent, e_q};

  // dot-product terms of the Dr job
  assign dot_start = active && is_dr && cycle == emit_at;
  assign dot_e_d = e_q;
  assign dot_e_r = keep[7:0];
  assign dot_valid = emitting && is_dr;
  assign dot_last = dot_valid && last && relative == 5'd11;
  assign dot_d_re = relative[0] ? unit_b[0] : unit_a[0];
  assign dot_d_im = relative[0] ? unit_b[1] : unit_a[1];
  assign dot_c_re = centre_value[15:0];
  assign dot_c_im = centre_value[31:16];

endmodule
