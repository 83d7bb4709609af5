module ksap_model_selftest;
  import ksap_model_pkg::*;

  int checks;
  int failures;

  // test block
  bit [1151:0] link_word [256];
  bit [383:0]  r_word [256];
  bit [7:0]    r_exponent [256];

  // real-valued copy of the block
  real u_re [256][4][3][3];
  real u_im [256][4][3][3];
  real r0_re [256][4][3];
  real r0_im [256][4][3];
  real gamma_re [4][4][4];
  real gamma_im [4][4][4];

  int unsigned random_state = 32'h2545f491;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20)
        $display("FAIL %s", what);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic int site_of(int x, int y, int z, int t);
    return x + 4*y + 16*z + 64*t;
  endfunction

  function automatic int step_site(int site, int mu, int step);
    int coordinate [4];
    coordinate[0] = site % 4;
    coordinate[1] = (site / 4) % 4;
    coordinate[2] = (site / 16) % 4;
    coordinate[3] = site / 64;
    coordinate[mu] += step;
    if (coordinate[mu] < 0 || coordinate[mu] > 3)
      return -1;
    return site_of(coordinate[0], coordinate[1], coordinate[2], coordinate[3]);
  endfunction

  function automatic real mantissa_value(bit [15:0] m);
    return $itor($signed(m)) / 32768.0;
  endfunction

  function automatic real spinor_value(bit [383:0] word, bit [7:0] exponent, int c);
    return mantissa_value(word[16*c +: 16]) * (2.0 ** $signed(exponent));
  endfunction

  function automatic void set_link(int site, int mu, int row, int column, int re, int im);
    link_word[site][288*mu + 32*(3*row + column) +: 16] = 16'(re);
    link_word[site][288*mu + 32*(3*row + column) + 16 +: 16] = 16'(im);
  endfunction

  function automatic void unit_links(int diagonal);
    for (int s = 0; s < 256; s++) begin
      link_word[s] = '0;
      for (int mu = 0; mu < 4; mu++)
        for (int i = 0; i < 3; i++)
          set_link(s, mu, i, i, diagonal, 0);
    end
  endfunction

  function automatic void clear_r(int exponent);
    for (int s = 0; s < 256; s++) begin
      r_word[s] = '0;
      r_exponent[s] = 8'(exponent);
    end
  endfunction

  function automatic void decode_block();
    for (int s = 0; s < 256; s++) begin
      for (int mu = 0; mu < 4; mu++)
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++) begin
            u_re[s][mu][i][j] = mantissa_value(link_word[s][288*mu + 32*(3*i + j) +: 16]);
            u_im[s][mu][i][j] = mantissa_value(link_word[s][288*mu + 32*(3*i + j) + 16 +: 16]);
          end
      for (int spin = 0; spin < 4; spin++)
        for (int colour = 0; colour < 3; colour++) begin
          r0_re[s][spin][colour] = spinor_value(r_word[s], r_exponent[s], 2*(3*spin + colour));
          r0_im[s][spin][colour] = spinor_value(r_word[s], r_exponent[s], 2*(3*spin + colour) + 1);
        end
    end
  endfunction

  function automatic void load_block(ksap_engine_model model);
    for (int s = 0; s < 256; s++) begin
      model.load_link(s, link_word[s]);
      model.load_r(s, r_word[s], r_exponent[s]);
    end
  endfunction

  // gamma matrices, DeGrand-Rossi basis
  function automatic void set_gamma(int mu, int row, int column, real re, real im);
    gamma_re[mu][row][column] = re;
    gamma_im[mu][row][column] = im;
  endfunction

  function automatic void init_gamma();
    foreach (gamma_re[mu, row, column]) begin
      gamma_re[mu][row][column] = 0.0;
      gamma_im[mu][row][column] = 0.0;
    end
    set_gamma(0, 0, 3, 0, 1);   set_gamma(0, 1, 2, 0, 1);
    set_gamma(0, 2, 1, 0, -1);  set_gamma(0, 3, 0, 0, -1);
    set_gamma(1, 0, 3, -1, 0);  set_gamma(1, 1, 2, 1, 0);
    set_gamma(1, 2, 1, 1, 0);   set_gamma(1, 3, 0, -1, 0);
    set_gamma(2, 0, 2, 0, 1);   set_gamma(2, 1, 3, 0, -1);
    set_gamma(2, 2, 0, 0, -1);  set_gamma(2, 3, 1, 0, 1);
    set_gamma(3, 0, 2, 1, 0);   set_gamma(3, 1, 3, 1, 0);
    set_gamma(3, 2, 0, 1, 0);   set_gamma(3, 3, 1, 1, 0);
  endfunction

  // real-valued Wilson-Dirac operator, written from the gamma matrices
  function automatic void apply_d(input real kappa, input real in_re [256][4][3], input real in_im [256][4][3],
                                  output real out_re [256][4][3], output real out_im [256][4][3]);
    real w_re [4][3];
    real w_im [4][3];
    real a_re;
    real a_im;
    real t_re;
    real t_im;
    int n;
    int link_site;
    real sg;

    out_re = in_re;
    out_im = in_im;
    for (int s = 0; s < 256; s++)
      for (int mu = 0; mu < 4; mu++)
        for (int step = -1; step <= 1; step += 2) begin
          n = step_site(s, mu, step);
          if (n < 0)
            continue;
          link_site = (step > 0) ? s : n;
          sg = (step > 0) ? -1.0 : 1.0;
          for (int spin = 0; spin < 4; spin++)
            for (int i = 0; i < 3; i++) begin
              w_re[spin][i] = 0.0;
              w_im[spin][i] = 0.0;
              for (int j = 0; j < 3; j++) begin
                if (step > 0) begin
                  a_re = u_re[link_site][mu][i][j];
                  a_im = u_im[link_site][mu][i][j];
                end else begin
                  a_re = u_re[link_site][mu][j][i];
                  a_im = -u_im[link_site][mu][j][i];
                end
                w_re[spin][i] += a_re * in_re[n][spin][j] - a_im * in_im[n][spin][j];
                w_im[spin][i] += a_re * in_im[n][spin][j] + a_im * in_re[n][spin][j];
              end
            end
          for (int row = 0; row < 4; row++)
            for (int i = 0; i < 3; i++) begin
              t_re = w_re[row][i];
              t_im = w_im[row][i];
              for (int column = 0; column < 4; column++) begin
                t_re += sg * (gamma_re[mu][row][column] * w_re[column][i] - gamma_im[mu][row][column] * w_im[column][i]);
                t_im += sg * (gamma_re[mu][row][column] * w_im[column][i] + gamma_im[mu][row][column] * w_re[column][i]);
              end
              out_re[s][row][i] -= kappa * t_re;
              out_im[s][row][i] -= kappa * t_im;
            end
        end
  endfunction

  // real-valued MR from x = 0 and r = r0
  function automatic void real_mr(input real kappa, input int iterations,
                                  output real x_re [256][4][3], output real x_im [256][4][3],
                                  output real r_re [256][4][3], output real r_im [256][4][3]);
    real d_re [256][4][3];
    real d_im [256][4][3];
    real num_re;
    real num_im;
    real den;
    real alpha_re;
    real alpha_im;
    real t_re;
    real t_im;

    r_re = r0_re;
    r_im = r0_im;
    foreach (x_re[s, spin, colour]) begin
      x_re[s][spin][colour] = 0.0;
      x_im[s][spin][colour] = 0.0;
    end
    for (int iteration = 0; iteration < iterations; iteration++) begin
      apply_d(kappa, r_re, r_im, d_re, d_im);
      num_re = 0.0;
      num_im = 0.0;
      den = 0.0;
      foreach (d_re[s, spin, colour]) begin
        num_re += d_re[s][spin][colour] * r_re[s][spin][colour] + d_im[s][spin][colour] * r_im[s][spin][colour];
        num_im += d_re[s][spin][colour] * r_im[s][spin][colour] - d_im[s][spin][colour] * r_re[s][spin][colour];
        den += d_re[s][spin][colour] ** 2 + d_im[s][spin][colour] ** 2;
      end
      alpha_re = num_re / den;
      alpha_im = num_im / den;
      foreach (x_re[s, spin, colour]) begin
        t_re = alpha_re * r_re[s][spin][colour] - alpha_im * r_im[s][spin][colour];
        t_im = alpha_re * r_im[s][spin][colour] + alpha_im * r_re[s][spin][colour];
        x_re[s][spin][colour] += t_re;
        x_im[s][spin][colour] += t_im;
        t_re = alpha_re * d_re[s][spin][colour] - alpha_im * d_im[s][spin][colour];
        t_im = alpha_re * d_im[s][spin][colour] + alpha_im * d_re[s][spin][colour];
        r_re[s][spin][colour] -= t_re;
        r_im[s][spin][colour] -= t_im;
      end
    end
  endfunction

  // distance of a model spinor field from a real one, relative to the real one
  function automatic real relative_difference(bit [383:0] word [256], bit [7:0] exponent [256],
                                              real ref_re [256][4][3], real ref_im [256][4][3]);
    real difference;
    real norm;
    difference = 0.0;
    norm = 0.0;
    for (int s = 0; s < 256; s++)
      for (int spin = 0; spin < 4; spin++)
        for (int colour = 0; colour < 3; colour++) begin
          difference += (spinor_value(word[s], exponent[s], 2*(3*spin + colour)) - ref_re[s][spin][colour]) ** 2;
          difference += (spinor_value(word[s], exponent[s], 2*(3*spin + colour) + 1) - ref_im[s][spin][colour]) ** 2;
          norm += ref_re[s][spin][colour] ** 2 + ref_im[s][spin][colour] ** 2;
        end
    return $sqrt(difference / norm);
  endfunction

  function automatic real field_norm(bit [383:0] word [256], bit [7:0] exponent [256]);
    real sum;
    sum = 0.0;
    for (int s = 0; s < 256; s++)
      for (int c = 0; c < 24; c++)
        sum += spinor_value(word[s], exponent[s], c) ** 2;
    return $sqrt(sum);
  endfunction

  function automatic real real_norm(real re [256][4][3], real im [256][4][3]);
    real sum;
    sum = 0.0;
    foreach (re[s, spin, colour])
      sum += re[s][spin][colour] ** 2 + im[s][spin][colour] ** 2;
    return $sqrt(sum);
  endfunction

  function automatic int unsigned state_hash(ksap_engine_model model);
    int unsigned hash;
    hash = 32'h811c9dc5;
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < 48; b++) begin
        hash = (hash ^ 32'(model.x[s][8*b +: 8])) * 32'h01000193;
        hash = (hash ^ 32'(model.r[s][8*b +: 8])) * 32'h01000193;
      end
      hash = (hash ^ 32'(model.e_x[s])) * 32'h01000193;
      hash = (hash ^ 32'(model.e_r[s])) * 32'h01000193;
    end
    return hash;
  endfunction

  // rescaling

  function automatic void check_rescale(string name, longint v [24], int base, bit round,
                                        longint expected [24], int expected_e);
    ksap_engine_model model;
    bit [15:0] m [24];
    int e;
    model = new();
    if (round)
      model.rescale_even(v, base, m, e);
    else
      model.rescale(v, base, m, e);
    check(e == expected_e, $sformatf("rescale %s exponent %0d, expected %0d", name, e, expected_e));
    for (int i = 0; i < 24; i++)
      check(longint'($signed(m[i])) == expected[i],
            $sformatf("rescale %s value %0d: %0d, expected %0d", name, i, $signed(m[i]), expected[i]));
  endfunction

  task automatic test_rescale();
    longint v [24];
    longint expected [24];

    // all zero
    v = '{default: 0};
    expected = '{default: 0};
    check_rescale("zero", v, 0, 0, expected, -30);
    check_rescale("zero clamped", v, -100, 0, expected, -128);

    // one value at 2^37
    v[5] = 64'sd1 <<< 37;
    expected[5] = 16384;
    check_rescale("2^37", v, 0, 0, expected, 8);

    // negative values, truncated toward minus infinity
    v = '{default: 0};
    expected = '{default: 0};
    v[0] = -(64'sd1 <<< 20);       expected[0] = -32768;
    v[1] = -(64'sd1 <<< 20) + 31;  expected[1] = -32768;
    v[2] = -1;                     expected[2] = -1;
    v[3] = 33;                     expected[3] = 1;
    v[4] = -33;                    expected[4] = -2;
    v[23] = 32767;                 expected[23] = 1023;
    check_rescale("negative", v, 0, 0, expected, -10);

    // small values shift left
    v = '{default: 0};
    expected = '{default: 0};
    v[0] = 5;   expected[0] = 20480;
    v[1] = -3;  expected[1] = -12288;
    check_rescale("left shift", v, 0, 0, expected, -27);
    v = '{default: 0};
    expected = '{default: 0};
    v[7] = -1;  expected[7] = -32768;
    check_rescale("minus one", v, 10, 0, expected, -20);

    // clamp at -128
    v = '{default: 0};
    expected = '{default: 0};
    v[0] = 64'sd1 <<< 20;     expected[0] = 32;
    v[1] = -1;                expected[1] = -1;
    v[2] = -(64'sd1 <<< 16);  expected[2] = -2;
    check_rescale("clamp low", v, -128, 0, expected, -128);

    // clamp at 127 with saturation
    v = '{default: 0};
    expected = '{default: 0};
    v[0] = 64'sd1 <<< 37;     expected[0] = 32767;
    v[1] = -(64'sd1 <<< 37);  expected[1] = -32768;
    v[2] = 64'sd1 <<< 20;     expected[2] = 32;
    v[3] = 64'sd1 <<< 10;     expected[3] = 0;
    v[4] = -(64'sd1 <<< 15);  expected[4] = -1;
    check_rescale("clamp high", v, 127, 0, expected, 127);

    // ties to even, against truncation
    v = '{default: 0};
    expected = '{default: 0};
    v[0] = 80000;  expected[0] = 20000;
    v[1] = 10;     expected[1] = 2;
    v[2] = 14;     expected[2] = 4;
    v[3] = -10;    expected[3] = -2;
    v[4] = -14;    expected[4] = -4;
    v[5] = 11;     expected[5] = 3;
    v[6] = -9;     expected[6] = -2;
    v[7] = 9;      expected[7] = 2;
    check_rescale("round ties", v, 0, 1, expected, -13);
    expected[2] = 3;
    expected[3] = -3;
    expected[5] = 2;
    expected[6] = -3;
    check_rescale("truncate ties", v, 0, 0, expected, -13);

    // carry out of 0x7fff raises the exponent
    v = '{default: 0};
    expected = '{default: 0};
    v[0] = 131071;  expected[0] = 16384;
    v[1] = 6;       expected[1] = 1;
    v[2] = -131072; expected[2] = -16384;
    check_rescale("round carry", v, 0, 1, expected, -12);
    expected[0] = 32767;
    expected[1] = 1;
    expected[2] = -32768;
    check_rescale("truncate no carry", v, 0, 0, expected, -13);
    expected[0] = 32767;
    expected[1] = 2;
    expected[2] = -32768;
    check_rescale("round carry at 127", v, 140, 1, expected, 127);
  endtask

  // reciprocal

  function automatic void check_reciprocal(string name, longint n, longint c_re, longint c_im,
                                           int expected_re, int expected_im, int expected_e, bit expected_zero);
    ksap_engine_model model;
    bit signed [15:0] a_re;
    bit signed [15:0] a_im;
    int e_a;
    bit zero;
    model = new();
    model.reciprocal(n, c_re, c_im, a_re, a_im, e_a, zero);
    check(int'(a_re) == expected_re && int'(a_im) == expected_im && e_a == expected_e && zero == expected_zero,
          $sformatf("reciprocal %s: %0d %0d %0d %0d, expected %0d %0d %0d %0d", name,
                    a_re, a_im, e_a, zero, expected_re, expected_im, expected_e, expected_zero));
  endfunction

  task automatic test_reciprocal();
    longint y1;
    longint largest;
    real error;
    real worst;

    check_reciprocal("power of two", 64'sd1 <<< 40, 64'sd1 <<< 40, 0, 16383, 0, 1, 0);
    check_reciprocal("three", 3, 1, 0, 10922, 0, 0, 0);
    check_reciprocal("three negative", 3, -1, 0, -21845, 0, -1, 0);
    check_reciprocal("negative", 64'sd1 <<< 40, -(64'sd1 <<< 40), 64'sd1 <<< 39, -32766, 16383, 0, 0);
    check_reciprocal("large C", 3, -(64'sd1 <<< 46), (64'sd1 <<< 46) - 1, -21845, 21843, 45, 0);
    check_reciprocal("zero C", 5 <<< 20, 0, 0, 0, 0, -22, 0);
    check_reciprocal("zero N", 0, 5, 5, 0, 0, 0, 1);

    // Newton step over every normalized F
    largest = 0;
    worst = 0.0;
    for (longint f = 32768; f < 65536; f++) begin
      y1 = ksap_engine_model::newton_reciprocal(f);
      check(f * y1 <= (64'sd1 <<< 31), $sformatf("reciprocal of %0d above 1/F", f));
      if (y1 > largest)
        largest = y1;
      error = (2.0 ** 31 / $itor(f) - $itor(y1)) / (2.0 ** 31 / $itor(f));
      if (error > worst)
        worst = error;
    end
    check(largest < 65536, $sformatf("reciprocal largest Y1 %0d", largest));
    $display("FIGURE reciprocal_largest_y1 %0d", largest);
    $display("FIGURE reciprocal_worst_relative_error %.3e", worst);
  endtask

  // Dr of a point source, against the gamma matrices and the decoded links

  function automatic void check_point_source(string name, int centre, int sigma, int receivers [$]);
    ksap_engine_model model;
    real kappa;
    real expected_re;
    real expected_im;
    real link_re;
    real link_im;
    real coefficient_re;
    real coefficient_im;
    real sg;
    int n;
    int reached [$];
    bit nonzero;

    clear_r(0);
    r_word[centre][16*(2*(3*sigma)) +: 16] = 16'd16384;
    decode_block();
    model = new();
    load_block(model);
    kappa = 0.25;
    model.dr_pass(16'sd8192);

    for (int s = 0; s < 256; s++) begin
      nonzero = 0;
      for (int rho = 0; rho < 4; rho++)
        for (int colour = 0; colour < 3; colour++) begin
          expected_re = (s == centre && rho == sigma && colour == 0) ? 0.5 : 0.0;
          expected_im = 0.0;
          for (int mu = 0; mu < 4; mu++)
            for (int step = -1; step <= 1; step += 2) begin
              n = step_site(s, mu, step);
              if (n != centre)
                continue;
              if (step > 0) begin
                link_re = u_re[s][mu][colour][0];
                link_im = u_im[s][mu][colour][0];
              end else begin
                link_re = u_re[n][mu][0][colour];
                link_im = -u_im[n][mu][0][colour];
              end
              sg = (step > 0) ? -1.0 : 1.0;
              coefficient_re = (rho == sigma ? 1.0 : 0.0) + sg * gamma_re[mu][rho][sigma];
              coefficient_im = sg * gamma_im[mu][rho][sigma];
              expected_re -= kappa * 0.5 * (link_re * coefficient_re - link_im * coefficient_im);
              expected_im -= kappa * 0.5 * (link_re * coefficient_im + link_im * coefficient_re);
            end
          check(spinor_value(model.dr[s], model.e_dr[s], 2*(3*rho + colour)) == expected_re
                && spinor_value(model.dr[s], model.e_dr[s], 2*(3*rho + colour) + 1) == expected_im,
                $sformatf("%s spin %0d: site %0d spin %0d colour %0d (%f, %f), expected (%f, %f)",
                          name, sigma, s, rho, colour,
                          spinor_value(model.dr[s], model.e_dr[s], 2*(3*rho + colour)),
                          spinor_value(model.dr[s], model.e_dr[s], 2*(3*rho + colour) + 1),
                          expected_re, expected_im));
          if (expected_re != 0.0 || expected_im != 0.0)
            nonzero = 1;
        end
      if (nonzero)
        reached.push_back(s);
      else
        check($signed(model.e_dr[s]) == -30, $sformatf("%s: site %0d zero Dr exponent %0d", name, s, $signed(model.e_dr[s])));
    end
    check(reached == receivers, $sformatf("%s spin %0d: reached %p, expected %p", name, sigma, reached, receivers));
    check($signed(model.e_dr[centre]) == 0 && model.dr[centre][16*(2*(3*sigma)) +: 16] == 16'd16384,
          $sformatf("%s: centre Dr not r", name));
  endfunction

  task automatic test_point_sources();
    int special [4];

    // interior site (1, 2, 1, 2) with unit links
    unit_links(32767);
    for (int sigma = 0; sigma < 4; sigma++)
      check_point_source("interior", 153, sigma, '{89, 137, 149, 152, 153, 154, 157, 169, 217});

    // corner (0, 0, 0, 0): only the four forward neighbours, through U_mu(0)^H
    unit_links(32767);
    for (int mu = 0; mu < 4; mu++) begin
      for (int i = 0; i < 3; i++)
        set_link(0, mu, i, i, 0, 0);
      set_link(0, mu, 0, 1, 0, 16384);
      set_link(0, mu, 1, 0, 8192, 0);
    end
    for (int sigma = 0; sigma < 4; sigma++)
      check_point_source("corner", 0, sigma, '{0, 1, 4, 16, 64});

    // corner (3, 3, 3, 3): only the four backward neighbours, through U_mu(s)
    unit_links(32767);
    special = '{254, 251, 239, 191};
    for (int mu = 0; mu < 4; mu++) begin
      for (int i = 0; i < 3; i++)
        set_link(special[mu], mu, i, i, 0, 0);
      set_link(special[mu], mu, 0, 1, 0, 16384);
      set_link(special[mu], mu, 1, 0, 8192, 0);
    end
    for (int sigma = 0; sigma < 4; sigma++)
      check_point_source("far corner", 255, sigma, '{191, 239, 251, 254, 255});
  endtask

  // neighbour aligned by 3, negated components shifted after reconstruction

  task automatic test_alignment();
    ksap_engine_model model;
    unit_links(32767);
    clear_r(0);
    r_word[153][15:0] = 16'd16387;
    r_exponent[153] = -8'sd3;
    model = new();
    load_block(model);
    model.dr_pass(16'sd32767);
    check($signed(model.dr[154][15:0]) == -16386 && $signed(model.dr[154][16*19 +: 16]) == 16386
          && $signed(model.e_dr[154]) == -3,
          $sformatf("alignment: Dr %0d %0d exponent %0d", $signed(model.dr[154][15:0]),
                    $signed(model.dr[154][16*19 +: 16]), $signed(model.e_dr[154])));
  endtask

  // kappa = 0 gives Dr = r

  task automatic test_kappa_zero();
    ksap_engine_model model;
    bit normalized;

    for (int s = 0; s < 256; s++) begin
      for (int c = 0; c < 1152; c += 16)
        link_word[s][c +: 16] = 16'(next_random());
      for (int c = 0; c < 24; c++)
        r_word[s][16*c +: 16] = 16'(next_random());
      r_word[s][15:14] = 2'b01;
      r_exponent[s] = 8'(random_range(-3, 3));
    end
    for (int c = 0; c < 24; c++)
      r_word[7][16*c +: 16] = 16'(random_range(-100, 100));
    decode_block();

    for (int round = 0; round < 2; round++) begin
      model = new();
      model.round_even = round[0];
      load_block(model);
      model.dr_pass(16'sd0);
      for (int s = 0; s < 256; s++) begin
        for (int c = 0; c < 24; c++)
          check(spinor_value(model.dr[s], model.e_dr[s], c) == spinor_value(r_word[s], r_exponent[s], c),
                $sformatf("kappa zero: site %0d value %0d", s, c));
        normalized = (s != 7);
        if (normalized)
          check(model.dr[s] == r_word[s] && model.e_dr[s] == r_exponent[s],
                $sformatf("kappa zero: site %0d word or exponent", s));
      end
      check(!(model.dr[7] == r_word[7]), "kappa zero: site 7 not renormalized");
    end
  endtask

  // zero residual

  task automatic test_zero_residual();
    ksap_engine_model model;
    unit_links(32767);
    clear_r(5);
    model = new();
    load_block(model);
    for (int s = 0; s < 256; s++) begin
      model.x[s] = {12{32'h1234_5678}};
      model.e_x[s] = 8'd3;
      model.e_dr[s] = 8'd9;
    end
    model.run(1, 16'sd4096);
    check(model.e_ref == 5, $sformatf("zero residual: e_ref of the Dr pass %0d", model.e_ref));
    check(model.zero_norm, "zero residual: zero_norm not set");
    check(model.alpha_re == 0 && model.alpha_im == 0 && model.alpha_e == 0, "zero residual: alpha not zero");
    for (int s = 0; s < 256; s++) begin
      check(model.x[s] == '0 && $signed(model.e_x[s]) == -128,
            $sformatf("zero residual: x at %0d is %h exponent %0d", s, model.x[s], $signed(model.e_x[s])));
      check(model.r[s] == '0 && $signed(model.e_r[s]) == -25,
            $sformatf("zero residual: r at %0d exponent %0d", s, $signed(model.e_r[s])));
      check(model.dr[s] == '0 && $signed(model.e_dr[s]) == -25,
            $sformatf("zero residual: Dr at %0d exponent %0d", s, $signed(model.e_dr[s])));
    end

    // a reset keeps the srams, and the next Dr pass takes e_ref from the kept r
    model.reset();
    check(model.e_ref == -128 && !model.zero_norm && $signed(model.e_r[0]) == -25,
          "zero residual: reset state");
    model.dr_pass(16'sd4096);
    check(model.e_ref == -25, $sformatf("zero residual: e_ref after reset %0d", model.e_ref));
  endtask

  // kappa = 0 with one value, so alpha = 1 less one reciprocal step

  task automatic test_unit_alpha();
    ksap_engine_model model;
    bit exact;
    unit_links(32767);
    clear_r(0);
    r_word[100][15:0] = 16'd16384;
    model = new();
    load_block(model);
    model.run(1, 16'sd0);
    check(model.acc_n == 16384 && model.acc_c_re == 16384 && model.acc_c_im == 0,
          $sformatf("unit alpha: N %0d C %0d %0d", model.acc_n, model.acc_c_re, model.acc_c_im));
    check(model.alpha_re == 16383 && model.alpha_im == 0 && model.alpha_e == 1,
          $sformatf("unit alpha: alpha %0d %0d %0d", model.alpha_re, model.alpha_im, model.alpha_e));
    check(model.x[100][15:0] == 16'd32766 && $signed(model.e_x[100]) == -1,
          $sformatf("unit alpha: x %0d exponent %0d", model.x[100][15:0], $signed(model.e_x[100])));
    check(model.r[100][15:0] == 16'd16384 && $signed(model.e_r[100]) == -14,
          $sformatf("unit alpha: r %0d exponent %0d", model.r[100][15:0], $signed(model.e_r[100])));
    exact = 1;
    for (int s = 0; s < 256; s++) begin
      if (model.x[s][383:16] != '0 || model.r[s][383:16] != '0)
        exact = 0;
      if (s != 100 && (model.x[s] != '0 || $signed(model.e_x[s]) != -29 || model.r[s] != '0 || $signed(model.e_r[s]) != -30))
        exact = 0;
    end
    check(exact, "unit alpha: other values");
    check(model.e_ref == 0, $sformatf("unit alpha: e_ref %0d", model.e_ref));
  endtask

  // large growth of Dr, where the Dr exponent reaches e_ref + 6

  task automatic test_growth();
    ksap_engine_model model;
    real d_re [256][4][3];
    real d_im [256][4][3];
    real num_re;
    real num_im;
    real den;
    real model_re;
    real model_im;
    real error;
    int growth;

    for (int s = 0; s < 256; s++) begin
      link_word[s] = '0;
      for (int k = 0; k < 36; k++)
        link_word[s][32*k +: 32] = {16'sd32767, 16'sd32767};
      for (int c = 0; c < 24; c++)
        r_word[s][16*c +: 16] = (c % 2 == 0) ? 16'(32767 - random_range(0, 1999)) : 16'(random_range(0, 1999));
      r_exponent[s] = 8'd0;
    end
    decode_block();
    apply_d(-1.0, r0_re, r0_im, d_re, d_im);
    num_re = 0.0;
    num_im = 0.0;
    den = 0.0;
    foreach (d_re[s, spin, colour]) begin
      num_re += d_re[s][spin][colour] * r0_re[s][spin][colour] + d_im[s][spin][colour] * r0_im[s][spin][colour];
      num_im += d_re[s][spin][colour] * r0_im[s][spin][colour] - d_im[s][spin][colour] * r0_re[s][spin][colour];
      den += d_re[s][spin][colour] ** 2 + d_im[s][spin][colour] ** 2;
    end

    for (int offset = 8; offset <= 14; offset += 6) begin
      model = new();
      model.dot_offset = offset;
      load_block(model);
      model.dr_pass(-16'sd32768);
      model.turnaround();
      growth = -256;
      for (int s = 0; s < 256; s++)
        if (int'($signed(model.e_dr[s])) - model.e_ref > growth)
          growth = int'($signed(model.e_dr[s])) - model.e_ref;
      model_re = $itor(model.alpha_re) * 2.0 ** (model.alpha_e - 15);
      model_im = $itor(model.alpha_im) * 2.0 ** (model.alpha_e - 15);
      error = $sqrt((model_re - num_re / den) ** 2 + (model_im - num_im / den) ** 2) / $sqrt((num_re / den) ** 2 + (num_im / den) ** 2);
      $display("FIGURE growth dot_offset %0d largest_e_dr_above_e_ref %0d alpha_relative_error %.3e", offset, growth, error);
      if (offset == 14) begin
        check(growth == 6, $sformatf("growth: Dr exponent %0d above e_ref", growth));
        check(error < 1.0e-3, $sformatf("growth: alpha differs from real by %.3e", error));
      end
    end
  endtask

  // random block against real-valued MR

  task automatic test_random_solve();
    ksap_engine_model model;
    ksap_engine_model rounded;
    real x_re [256][4][3];
    real x_im [256][4][3];
    real r_re [256][4][3];
    real r_im [256][4][3];
    real kappa;
    real norm_before;
    real norm_after;
    real difference;
    int counts [2];
    int re;
    int im;

    for (int s = 0; s < 256; s++) begin
      link_word[s] = '0;
      for (int mu = 0; mu < 4; mu++)
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++) begin
            re = random_range(-12000, 12000);
            im = random_range(-12000, 12000);
            set_link(s, mu, i, j, re, im);
          end
      for (int c = 0; c < 24; c++)
        r_word[s][16*c +: 16] = 16'(next_random());
      r_exponent[s] = 8'(random_range(-2, 2));
    end
    decode_block();
    kappa = 0.125;
    norm_before = real_norm(r0_re, r0_im);

    counts = '{1, 4};
    foreach (counts[i]) begin
      model = new();
      load_block(model);
      model.run(counts[i], 16'sd4096);
      rounded = new();
      rounded.round_even = 1;
      load_block(rounded);
      rounded.run(counts[i], 16'sd4096);
      real_mr(kappa, counts[i], x_re, x_im, r_re, r_im);
      norm_after = field_norm(model.r, model.e_r);
      difference = relative_difference(model.x, model.e_x, x_re, x_im);
      $display("FIGURE iterations %0d residual_ratio model %.6f real %.6f", counts[i],
               norm_after / norm_before, real_norm(r_re, r_im) / norm_before);
      $display("FIGURE iterations %0d x_relative_difference %.3e r_relative_difference %.3e", counts[i],
               difference, relative_difference(model.r, model.e_r, r_re, r_im));
      $display("FIGURE iterations %0d round_even x_relative_difference %.3e r_relative_difference %.3e", counts[i],
               relative_difference(rounded.x, rounded.e_x, x_re, x_im), relative_difference(rounded.r, rounded.e_r, r_re, r_im));
      $display("FIGURE iterations %0d state_hash %08h round_even %08h", counts[i], state_hash(model), state_hash(rounded));
      check(!model.zero_norm, "random solve: zero_norm set");
      check(difference < 1.0e-2, $sformatf("random solve: x differs from real MR by %.3e", difference));
      if (counts[i] == 1)
        check(norm_after <= norm_before * 1.0001, $sformatf("random solve: residual grew from %f to %f", norm_before, norm_after));
    end
  endtask

  initial begin
    init_gamma();
    test_rescale();
    test_reciprocal();
    test_kappa_zero();
    test_point_sources();
    test_alignment();
    test_zero_residual();
    test_unit_alpha();
    test_growth();
    test_random_solve();
    if (failures == 0)
      $display("MODEL PASS %0d checks", checks);
    else
      $display("MODEL FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
