`timescale 1ns/1ps
module rescale_round_tb;
  import ksap_pkg::*;
  import ksap_model_pkg::*;

  logic clk = 0;
  always #0.625 clk = ~clk;

  logic                   rst_n = 0;
  logic                   load = 0;
  logic [11:0][1:0][39:0] front_next = '0;
  logic [1:0]             job_kind = JOB_R;
  logic signed [9:0]      job_base = '0;
  logic [5:0]             job_centre_shift = '0;
  logic [7:0]             job_site = '0;
  logic [15:0]            job_keep = '0;
  logic                   job_last = 0;
  logic signed [15:0]     kappa = '0;
  logic [383:0]           centre = '0;

  logic [383:0]           out_word;
  logic [2:0]             word_write;
  logic [1:0]             word_kind;
  logic [7:0]             word_site;
  logic                   exp_write;
  logic [1:0]             exp_kind;
  logic [7:0]             exp_site;
  logic [31:0]            exp_word;
  logic                   dot_start;
  logic signed [7:0]      dot_e_d;
  logic signed [7:0]      dot_e_r;
  logic                   dot_valid;
  logic                   dot_last;
  logic signed [15:0]     dot_d_re;
  logic signed [15:0]     dot_d_im;
  logic signed [15:0]     dot_c_re;
  logic signed [15:0]     dot_c_im;

  ksap_rescale dut (.*);

  bit   round_even;
  int   errors = 0;
  int   jobs = 0;
  int   carries = 0;
  int   saturated = 0;
  int   ties = 0;

  // captured outputs of one job
  logic [383:0] got_word;
  logic [2:0]   got_words;
  int           got_exponent;
  bit           got_exp_write;
  logic [15:0]  got_dot [24];
  int           got_dots;
  int           got_dot_e;

  always @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      if (word_write[w]) begin
        got_word[128 * w +: 128] = out_word[128 * w +: 128];
        got_words[w] = 1'b1;
      end
    end
    if (exp_write) begin
      got_exp_write = 1;
      got_exponent = exp_kind == JOB_DR ? int'($signed(exp_word[23:16])) : int'($signed(exp_word[7:0]));
    end
    if (dut.active && dut.kind == JOB_X && dut.cycle == dut.emit_at) begin
      got_exponent = int'(dut.e_q);
    end
    if (dot_valid) begin
      got_dot[2 * got_dots] = dot_d_re;
      got_dot[2 * got_dots + 1] = dot_d_im;
      got_dots++;
      got_dot_e = int'(dot_e_d);
    end
  end

  // one job: V values for x and r jobs, H with kappa and centre for Dr
  task automatic run_job(input logic [1:0] kind, input int base, input longint h [24],
                         input logic [15:0] kappa_value, input logic [383:0] centre_value,
                         input int centre_shift, input string name);
    longint    v [24];
    bit [15:0] m [24];
    bit [15:0] m_trunc [24];
    int        e;
    int        e_trunc;
    bit        round;
    bit        bad;

    for (int i = 0; i < 24; i++) begin
      if (kind == JOB_DR) begin
        longint c;
        c = longint'($signed(centre_value[16 * i +: 16]));
        v[i] = ksap_engine_model::shift_right(c <<< 15, centre_shift)
             - ksap_engine_model::shift_right(longint'($signed(kappa_value)) * ksap_engine_model::sign_extend(h[i], 40), 15);
      end else begin
        v[i] = h[i];
      end
    end
    round = round_even && kind != JOB_X;
    ksap_engine_model::rescale_mode(v, base, round, m, e);
    ksap_engine_model::rescale_mode(v, base, 0, m_trunc, e_trunc);
    if (e != e_trunc) carries++;
    if (round && e == 127) begin
      for (int i = 0; i < 24; i++) begin
        if (ksap_engine_model::shift_mantissa(ksap_engine_model::sign_extend(v[i], 40), 142 - base, 1) >= 32768) begin
          saturated++;
          break;
        end
      end
    end

    got_words = '0;
    got_dots = 0;
    got_exp_write = 0;
    got_exponent = 9999;
    got_dot_e = 9999;

    @(posedge clk);
    load <= 1;
    job_kind <= kind;
    job_base <= 10'(base);
    job_centre_shift <= 6'(centre_shift);
    job_site <= 8'(jobs);
    job_keep <= 16'h5a00 | 16'(jobs & 8'hff);
    job_last <= 0;
    kappa <= kappa_value;
    centre <= centre_value;
    for (int i = 0; i < 24; i++) begin
      front_next[i / 2][i % 2] <= 40'(h[i]);
    end
    @(posedge clk);
    load <= 0;
    repeat (32) @(posedge clk);

    bad = 0;
    if (got_words != 3'b111 || got_exponent != e) bad = 1;
    for (int i = 0; i < 24; i++) begin
      if (got_word[16 * i +: 16] !== m[i]) bad = 1;
    end
    if (kind == JOB_DR) begin
      if (got_dots != 12 || got_dot_e != e) bad = 1;
      for (int i = 0; i < 24; i++) begin
        if (got_dot[i] !== m[i]) bad = 1;
      end
    end
    if (kind != JOB_X && !got_exp_write) bad = 1;
    jobs++;
    if (bad) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH %s kind %0d base %0d: e rtl %0d model %0d, words %b, dots %0d", name, kind, base,
                 got_exponent, e, got_words, got_dots);
        for (int i = 0; i < 24; i++) begin
          if (got_word[16 * i +: 16] !== m[i])
            $display("  value %0d v %h rtl %h model %h", i, v[i][39:0], got_word[16 * i +: 16], m[i]);
        end
      end
    end
  endtask

  // V values of x and r jobs, H with kappa -1.0 and a zero centre for Dr, so that V = H
  task automatic run_all(input int base, input longint v [24], input string name);
    run_job(JOB_R, base, v, 16'h0000, '0, 0, name);
    run_job(JOB_X, base, v, 16'h0000, '0, 0, name);
    run_job(JOB_DR, base, v, 16'h8000, '0, 0, name);
  endtask

  // a positive value with `low` redundant sign bits: mantissa q and the bits under it
  function automatic longint place(int low, longint mantissa, longint fraction, int fraction_bits);
    int k;
    k = 24 - low;
    if (k < fraction_bits)
      return (mantissa <<< k) + (fraction >>> (fraction_bits - k));
    return (mantissa <<< k) + (fraction <<< (k - fraction_bits));
  endfunction

  function automatic void small_fill(ref longint v [24], input int low);
    for (int i = 0; i < 24; i++) begin
      v[i] = ksap_engine_model::sign_extend({$urandom, $urandom}, 40) >>> (low + 1);
    end
  endfunction

  initial begin
    longint v [24];
    int     k;
    round_even = $test$plusargs("round_even");
    void'($urandom(7));
    repeat (4) @(posedge clk);
    rst_n <= 1;
    repeat (2) @(posedge clk);

    // 0x7fff plus half an LSB: a tie on an odd mantissa, so it carries
    foreach (v[i]) v[i] = 0;
    for (int low = 0; low <= 23; low++) begin
      for (int slot = 0; slot < 24; slot += 7) begin
        small_fill(v, low);
        v[slot] = place(low, 16'h7fff, 1, 1);
        run_all(0, v, $sformatf("7fff+0.5 low %0d slot %0d", low, slot));
      end
    end

    // plus 0.75, 0.25 and just under 0.5 of an LSB
    for (int low = 0; low <= 23; low++) begin
      small_fill(v, low);
      v[23] = place(low, 16'h7fff, 3, 2);
      run_all(3, v, $sformatf("7fff+0.75 low %0d", low));
      if (low < 23) begin
        small_fill(v, low);
        v[5] = place(low, 16'h7fff, 1, 2);
        run_all(-3, v, $sformatf("7fff+0.25 low %0d", low));
        small_fill(v, low);
        v[12] = place(low, 16'h7fff, (longint'(1) <<< (23 - low)) - 1, 24 - low);
        run_all(1, v, $sformatf("7fff+0.5- low %0d", low));
      end
    end

    // ties to even, both signs, and 0x7ffe plus a half that must not carry
    for (int low = 8; low <= 23; low++) begin
      for (int i = 0; i < 24; i++) begin
        longint q;
        q = longint'($urandom_range(0, 16'h3fff)) * 2 + (i % 2);
        v[i] = place(low, q, 1, 1);
        if (i % 4 >= 2) v[i] = -v[i];
      end
      v[0] = place(low, 16'h7ffe, 1, 1);
      v[1] = -place(low, 16'h7fff, 1, 1);
      v[2] = -place(low, 16'h8000, 0, 1);
      v[3] = -place(low, 16'h7fff, 3, 2);
      ties += 24;
      run_all(-1, v, $sformatf("ties low %0d", low));
    end

    // negative values whose 16 bits under the sign are all ones never carry
    for (int low = 1; low <= 23; low++) begin
      small_fill(v, low);
      v[7] = -place(low, 16'h4000, 1, 1);
      v[8] = -(longint'(1) <<< (23 - low));
      v[9] = place(low, 16'h4000, 0, 0);
      v[10] = v[8] - 1;
      run_all(2, v, $sformatf("negative ones low %0d", low));
    end

    // exponent near 127 and -128: the carry saturates at 127 and raises 126
    for (int base = 100; base <= 140; base++) begin
      small_fill(v, 9);
      v[4] = place(9, 16'h7fff, 3, 2);
      run_all(base, v, $sformatf("high base %0d", base));
    end
    for (int low = 0; low <= 23; low++) begin
      small_fill(v, low);
      v[$urandom_range(0, 23)] = place(low, 16'h7fff, 1, 1);
      run_all(118 + low, v, $sformatf("carry at 127 low %0d", low));
      run_all(117 + low, v, $sformatf("carry at 126 low %0d", low));
    end
    for (int base = -160; base <= -100; base += 3) begin
      small_fill(v, 4);
      v[20] = place(4, 16'h7fff, 1, 1);
      v[21] = -place(4, 16'h6001, 1, 1);
      run_all(base, v, $sformatf("low base %0d", base));
    end

    // k of zero or below, where every count is exact, and all zero
    for (int low = 24; low <= 39; low++) begin
      foreach (v[i]) v[i] = $urandom_range(0, 3) == 0 ? 0 : (longint'($signed(16'($urandom))) >>> (low - 24));
      run_all(0, v, $sformatf("exact low %0d", low));
    end
    foreach (v[i]) v[i] = 0;
    run_all(0, v, "zero");
    run_all(-120, v, "zero low base");

    // random values, with a carry planted in a third of the jobs
    for (int n = 0; n < 3000; n++) begin
      int low;
      int base;
      low = $urandom_range(0, 30);
      base = int'($urandom_range(0, 280)) - 140;
      for (int i = 0; i < 24; i++) begin
        v[i] = ksap_engine_model::sign_extend({$urandom, $urandom}, 40) >>> (low + $urandom_range(0, 6));
      end
      if (n % 3 == 0 && low <= 23) begin
        v[$urandom_range(0, 23)] = place(low, 16'h7fff, longint'($urandom) | 1, 20);
      end
      run_all(base, v, $sformatf("random %0d", n));
    end

    // Dr with a random kappa, centre and centre shift
    for (int n = 0; n < 1000; n++) begin
      logic [383:0] c;
      logic [15:0] kap;
      int base;
      for (int i = 0; i < 12; i++) c[32 * i +: 32] = $urandom;
      kap = 16'($urandom);
      base = int'($urandom_range(0, 250)) - 125;
      for (int i = 0; i < 24; i++) begin
        v[i] = ksap_engine_model::sign_extend({$urandom, $urandom}, 40) >>> $urandom_range(0, 30);
      end
      run_job(JOB_DR, base, v, kap, c, $urandom_range(0, 20), $sformatf("dr random %0d", n));
    end

    $display("jobs %0d, exponent raised by a carry %0d, jobs at exponent 127 with a value rounding to 2^15 %0d, planted ties %0d",
             jobs, carries, saturated, ties);
    if (errors == 0) $display("RESCALE PASS round_even=%0d", round_even);
    else $error("RESCALE FAIL %0d jobs round_even=%0d", errors, round_even);
    $finish;
  end
endmodule
