package ksap_model_pkg;

  class ksap_engine_model;

    // engine sram contents
    bit [1151:0] link [256];
    bit [383:0]  r [256];
    bit [383:0]  x [256];
    bit [383:0]  dr [256];
    bit [7:0]    e_r [256];
    bit [7:0]    e_x [256];
    bit [7:0]    e_dr [256];

    // engine registers
    int          e_ref;
    bit          zero_norm;

    // rescaling of r and Dr by round-to-nearest-even after the late change
    bit          round_even;

    // the dot-product terms are aligned to the weight 2^(2 e_ref + dot_offset - 30)
    int          dot_offset;

    // last dot products and alpha
    longint           acc_c_re;
    longint           acc_c_im;
    longint           acc_n;
    bit signed [15:0] alpha_re;
    bit signed [15:0] alpha_im;
    int               alpha_e;
    bit               alpha_zero;

    // rounding events of the rescaled r and Dr in every model, for the bench's report
    static int unsigned ties_even_positive;
    static int unsigned ties_odd_positive;
    static int unsigned ties_even_negative;
    static int unsigned ties_odd_negative;
    static int unsigned beside_tie_negative;
    static int unsigned carries_raised;
    static int unsigned carries_at_127;

    function new();
      round_even = 1;
      dot_offset = 14;
      reset();
    endfunction

    function void reset();
      e_ref = -128;
      zero_norm = 0;
      acc_c_re = 0;
      acc_c_im = 0;
      acc_n = 0;
      alpha_re = 0;
      alpha_im = 0;
      alpha_e = 0;
      alpha_zero = 0;
    endfunction

    // loads

    function void load_link(int site, bit [1151:0] word);
      link[site] = word;
    endfunction

    function void load_r(int site, bit [383:0] mant, bit [7:0] exponent);
      r[site] = mant;
      e_r[site] = exponent;
    endfunction

    // integer helpers

    static function int exponent_value(bit [7:0] exponent);
      return int'($signed(exponent));
    endfunction

    static function longint sign_extend(longint value, int width);
      return (value <<< (64 - width)) >>> (64 - width);
    endfunction

    // a count at or above the width gives 0 or -1, and a negative count is taken as 0
    static function longint shift_right(longint value, int count);
      if (count <= 0)
        return value;
      if (count >= 63)
        return (value < 0) ? -64'sd1 : 64'sd0;
      return value >>> count;
    endfunction

    static function int redundant_sign_bits(longint value, int width);
      int count;
      count = 0;
      for (int i = width - 2; i >= 0; i--) begin
        if (value[i] != value[width-1])
          break;
        count++;
      end
      return count;
    endfunction

    static function int max_of(int a, int b);
      return (a > b) ? a : b;
    endfunction

    static function longint field(bit [383:0] word, int index);
      return longint'($signed(word[16*index +: 16]));
    endfunction

    static function longint link_part(bit [1151:0] word, int mu, int row, int column, int part);
      return longint'($signed(word[288*mu + 32*(3*row + column) + 16*part +: 16]));
    endfunction

    static function int neighbour(int site, int mu, int step);
      int coordinate;
      coordinate = (site >> (2*mu)) & 3;
      if (coordinate + step < 0 || coordinate + step > 3)
        return -1;
      return site + step * (1 << (2*mu));
    endfunction

    // multiply by sign x (1 or i)
    static function void unit_multiply(int sign, bit imaginary, inout longint re, inout longint im);
      longint t;
      if (imaginary) begin
        t = re;
        re = -im;
        im = t;
      end
      re = sign * re;
      im = sign * im;
    endfunction

    // rescaling

    static function longint shift_mantissa(longint value, int k, bit round);
      longint q;
      longint remainder;
      longint half;
      if (k <= 0) begin
        // any nonzero value shifted by 24 already saturates
        if (value == 0)
          return 0;
        return value <<< ((-k > 24) ? 24 : -k);
      end
      if (!round)
        return shift_right(value, k);
      if (k > 62)
        return 0;
      q = value >>> k;
      remainder = value - (q <<< k);
      half = 64'sd1 <<< (k - 1);
      if (remainder > half || (remainder == half && q[0]))
        q = q + 1;
      return q;
    endfunction

    static function bit [15:0] saturate(longint value);
      if (value > 32767)
        return 16'h7fff;
      if (value < -32768)
        return 16'h8000;
      return value[15:0];
    endfunction

    static function void rescale_mode(input longint v [24], input int base, input bit round,
                                      output bit [15:0] m [24], output int e);
      longint value [24];
      int low;
      int k;
      bit carry;
      bit raised;

      // exponent stage
      low = 39;
      for (int i = 0; i < 24; i++) begin
        value[i] = sign_extend(v[i], 40);
        if (redundant_sign_bits(value[i], 40) < low)
          low = redundant_sign_bits(value[i], 40);
      end
      k = 24 - low;
      e = base - 15 + k;
      if (e < -128) begin
        k = k + (-128 - e);
        e = -128;
      end
      if (e > 127) begin
        k = k - (e - 127);
        e = 127;
      end

      // a carry out of 0x7fff raises the exponent, except at 127 where the value saturates
      if (round) begin
        carry = 0;
        for (int i = 0; i < 24; i++)
          if (shift_mantissa(value[i], k, 1) >= 32768)
            carry = 1;
        raised = carry && e < 127;
        if (raised) begin
          k = k + 1;
          e = e + 1;
        end
      end

      // shift stage
      for (int i = 0; i < 24; i++)
        m[i] = saturate(shift_mantissa(value[i], k, round));
      if (round)
        count_rounding(value, k, carry, raised);
    endfunction

    // A tie leaves exactly half an LSB below the mantissa, and a value beside it one unit of
    // the value more or less. A carry at exponent 127 saturates instead of raising it.
    static function void count_rounding(input longint value [24], input int k, input bit carry, input bit raised);
      longint q;
      longint remainder;
      longint half;
      if (raised)
        carries_raised++;
      else if (carry)
        carries_at_127++;
      if (k <= 0 || k > 41)
        return;
      half = 64'sd1 <<< (k - 1);
      for (int i = 0; i < 24; i++) begin
        q = value[i] >>> k;
        remainder = value[i] - (q <<< k);
        if (remainder == half) begin
          if (value[i] >= 0 && !q[0])
            ties_even_positive++;
          else if (value[i] >= 0)
            ties_odd_positive++;
          else if (!q[0])
            ties_even_negative++;
          else
            ties_odd_negative++;
        end
        if (value[i] < 0 && k >= 2 && (remainder == half - 1 || remainder == half + 1))
          beside_tie_negative++;
      end
    endfunction

    function void rescale(input longint v [24], input int base, output bit [15:0] m [24], output int e);
      rescale_mode(v, base, 0, m, e);
    endfunction

    function void rescale_even(input longint v [24], input int base, output bit [15:0] m [24], output int e);
      rescale_mode(v, base, 1, m, e);
    endfunction

    // reciprocal and alpha

    static function longint newton_reciprocal(longint f);
      longint j;
      longint y0;
      longint p;
      longint q;
      j = (f >> 9) & 63;
      y0 = (64'sd1 <<< 23) / (129 + 2*j);
      p = f * y0;
      q = ((64'sd1 <<< 32) - p) >>> 15;
      return (y0 * q) >>> 16;
    endfunction

    function void reciprocal(input longint n, input longint c_re, input longint c_im,
                             output bit signed [15:0] a_re, output bit signed [15:0] a_im,
                             output int e_a, output bit zero);
      int shift_n;
      int shift_c;
      longint f;
      longint y1;
      longint part_re;
      longint part_im;
      n = sign_extend(n, 48);
      c_re = sign_extend(c_re, 48);
      c_im = sign_extend(c_im, 48);
      if (n == 0) begin
        a_re = 0;
        a_im = 0;
        e_a = 0;
        zero = 1;
        return;
      end
      zero = 0;

      // normalize N so that its leading one is at bit 46
      shift_n = redundant_sign_bits(n, 48);
      f = ((n <<< shift_n) >>> 31) & 64'hffff;
      y1 = newton_reciprocal(f);

      // normalize C
      shift_c = redundant_sign_bits(c_re, 48);
      if (redundant_sign_bits(c_im, 48) < shift_c)
        shift_c = redundant_sign_bits(c_im, 48);
      part_re = (c_re <<< shift_c) >>> 32;
      part_im = (c_im <<< shift_c) >>> 32;

      a_re = 16'((part_re * y1) >>> 16);
      a_im = 16'((part_im * y1) >>> 16);
      e_a = shift_n - shift_c + 1;
    endfunction

    // Dr pass

    // one direction's term at weight 2^(e_n - 30), spins 2 and 3 reconstructed
    function void hopping_term(input int source, input int link_site, input int mu, input int sg,
                               output longint term [24]);
      longint psi_re [4][3];
      longint psi_im [4][3];
      longint h_re [2][3];
      longint h_im [2][3];
      longint g_re [2][3];
      longint g_im [2][3];
      longint t_re;
      longint t_im;
      longint u_re;
      longint u_im;
      int other [2];
      int sign [2];
      bit imaginary [2];
      int pick [2];
      int rebuild_sign [2];
      bit rebuild_imaginary [2];

      for (int spin = 0; spin < 4; spin++)
        for (int colour = 0; colour < 3; colour++) begin
          psi_re[spin][colour] = field(r[source], 2*(3*spin + colour));
          psi_im[spin][colour] = field(r[source], 2*(3*spin + colour) + 1);
        end

      // h0 = psi0 + c0 psi[other0], h1 = psi1 + c1 psi[other1], and spin 2, 3 = f g[pick]
      case (mu)
        0: begin
          other = '{3, 2};  sign = '{sg, sg};   imaginary = '{1, 1};
          pick = '{1, 0};   rebuild_sign = '{-sg, -sg};  rebuild_imaginary = '{1, 1};
        end
        1: begin
          other = '{3, 2};  sign = '{-sg, sg};  imaginary = '{0, 0};
          pick = '{1, 0};   rebuild_sign = '{sg, -sg};   rebuild_imaginary = '{0, 0};
        end
        2: begin
          other = '{2, 3};  sign = '{sg, -sg};  imaginary = '{1, 1};
          pick = '{0, 1};   rebuild_sign = '{-sg, sg};   rebuild_imaginary = '{1, 1};
        end
        default: begin
          other = '{2, 3};  sign = '{sg, sg};   imaginary = '{0, 0};
          pick = '{0, 1};   rebuild_sign = '{sg, sg};    rebuild_imaginary = '{0, 0};
        end
      endcase

      // spin projection
      for (int a = 0; a < 2; a++)
        for (int colour = 0; colour < 3; colour++) begin
          t_re = psi_re[other[a]][colour];
          t_im = psi_im[other[a]][colour];
          unit_multiply(sign[a], imaginary[a], t_re, t_im);
          h_re[a][colour] = psi_re[a][colour] + t_re;
          h_im[a][colour] = psi_im[a][colour] + t_im;
        end

      // link multiplication, conjugate transpose for the backward term
      for (int a = 0; a < 2; a++)
        for (int i = 0; i < 3; i++) begin
          g_re[a][i] = 0;
          g_im[a][i] = 0;
          for (int j = 0; j < 3; j++) begin
            if (sg < 0) begin
              u_re = link_part(link[link_site], mu, i, j, 0);
              u_im = link_part(link[link_site], mu, i, j, 1);
            end else begin
              u_re = link_part(link[link_site], mu, j, i, 0);
              u_im = -link_part(link[link_site], mu, j, i, 1);
            end
            g_re[a][i] += u_re * h_re[a][j] - u_im * h_im[a][j];
            g_im[a][i] += u_re * h_im[a][j] + u_im * h_re[a][j];
          end
        end

      // spin reconstruction
      for (int colour = 0; colour < 3; colour++) begin
        for (int a = 0; a < 2; a++) begin
          term[2*(3*a + colour)] = g_re[a][colour];
          term[2*(3*a + colour) + 1] = g_im[a][colour];
        end
        for (int b = 0; b < 2; b++) begin
          t_re = g_re[pick[b]][colour];
          t_im = g_im[pick[b]][colour];
          unit_multiply(rebuild_sign[b], rebuild_imaginary[b], t_re, t_im);
          term[2*(3*(b + 2) + colour)] = t_re;
          term[2*(3*(b + 2) + colour) + 1] = t_im;
        end
      end
    endfunction

    function void dr_pass(bit signed [15:0] kappa);
      longint k;
      k = longint'(kappa);

      // block reference exponent, the largest r exponent that the block holds
      e_ref = -128;
      for (int s = 0; s < 256; s++)
        e_ref = max_of(e_ref, exponent_value(e_r[s]));

      acc_c_re = 0;
      acc_c_im = 0;
      acc_n = 0;

      for (int s = 0; s < 256; s++) begin
        int e_centre;
        int e_site;
        int e_d;
        int source;
        longint h [24];
        longint term [24];
        longint v [24];
        bit [15:0] m [24];

        // site reference exponent
        e_centre = exponent_value(e_r[s]);
        e_site = e_centre;
        for (int mu = 0; mu < 4; mu++)
          for (int step = -1; step <= 1; step += 2) begin
            source = neighbour(s, mu, step);
            if (source >= 0 && exponent_value(e_r[source]) > e_site)
              e_site = exponent_value(e_r[source]);
          end

        // hopping sum
        // the shift acts on reconstructed components, so a negated one rounds as a negative value
        foreach (h[c])
          h[c] = 0;
        for (int mu = 0; mu < 4; mu++) begin
          source = neighbour(s, mu, 1);
          if (source >= 0) begin
            hopping_term(source, s, mu, -1, term);
            foreach (h[c])
              h[c] += shift_right(term[c], e_site - exponent_value(e_r[source]));
          end
          source = neighbour(s, mu, -1);
          if (source >= 0) begin
            hopping_term(source, source, mu, 1, term);
            foreach (h[c])
              h[c] += shift_right(term[c], e_site - exponent_value(e_r[source]));
          end
        end

        // Dr = r - kappa H
        foreach (v[c])
          v[c] = shift_right(field(r[s], c) <<< 15, e_site - e_centre) - shift_right(k * h[c], 15);
        rescale_mode(v, e_site, round_even, m, e_d);
        foreach (m[c])
          dr[s][16*c +: 16] = m[c];
        e_dr[s] = 8'(e_d);

        // dot products
        for (int value = 0; value < 12; value++) begin
          longint d_re;
          longint d_im;
          longint c_re;
          longint c_im;
          d_re = longint'($signed(m[2*value]));
          d_im = longint'($signed(m[2*value + 1]));
          c_re = field(r[s], 2*value);
          c_im = field(r[s], 2*value + 1);
          acc_c_re = sign_extend(acc_c_re + shift_right(d_re * c_re + d_im * c_im,
                                 2*e_ref + dot_offset - e_d - e_centre), 48);
          acc_c_im = sign_extend(acc_c_im + shift_right(d_re * c_im - d_im * c_re,
                                 2*e_ref + dot_offset - e_d - e_centre), 48);
          acc_n = sign_extend(acc_n + shift_right(d_re * d_re + d_im * d_im,
                              2*e_ref + dot_offset - 2*e_d), 48);
        end
      end
    endfunction

    function void turnaround();
      reciprocal(acc_n, acc_c_re, acc_c_im, alpha_re, alpha_im, alpha_e, alpha_zero);
      if (alpha_zero)
        zero_norm = 1;
    endfunction

    // update pass

    function void update_pass(bit first);
      longint a_re;
      longint a_im;
      bit active;
      a_re = longint'(alpha_re);
      a_im = longint'(alpha_im);
      active = (alpha_re != 0 || alpha_im != 0);

      for (int s = 0; s < 256; s++) begin
        int er;
        int ed;
        int ex;
        int base_x;
        int base_r;
        int e_new_x;
        int e_new_r;
        longint sum_x [24];
        longint sum_r [24];
        bit [15:0] m_x [24];
        bit [15:0] m_r [24];

        // first iteration takes x as zero without reading it
        er = exponent_value(e_r[s]);
        ed = exponent_value(e_dr[s]);
        ex = first ? -128 : exponent_value(e_x[s]);
        base_x = active ? max_of(ex, alpha_e + er) : ex;
        base_r = active ? max_of(er, alpha_e + ed) : er;

        for (int value = 0; value < 12; value++) begin
          longint r_re;
          longint r_im;
          longint d_re;
          longint d_im;
          longint x_re;
          longint x_im;
          r_re = field(r[s], 2*value);
          r_im = field(r[s], 2*value + 1);
          d_re = field(dr[s], 2*value);
          d_im = field(dr[s], 2*value + 1);
          x_re = first ? 0 : field(x[s], 2*value);
          x_im = first ? 0 : field(x[s], 2*value + 1);
          sum_x[2*value] = shift_right(x_re <<< 15, base_x - ex)
                         + shift_right(a_re * r_re - a_im * r_im, base_x - alpha_e - er);
          sum_x[2*value + 1] = shift_right(x_im <<< 15, base_x - ex)
                             + shift_right(a_re * r_im + a_im * r_re, base_x - alpha_e - er);
          sum_r[2*value] = shift_right(r_re <<< 15, base_r - er)
                         - shift_right(a_re * d_re - a_im * d_im, base_r - alpha_e - ed);
          sum_r[2*value + 1] = shift_right(r_im <<< 15, base_r - er)
                             - shift_right(a_re * d_im + a_im * d_re, base_r - alpha_e - ed);
        end

        // x keeps truncation under the late change
        rescale_mode(sum_x, base_x, 0, m_x, e_new_x);
        rescale_mode(sum_r, base_r, round_even, m_r, e_new_r);
        foreach (m_x[c]) begin
          x[s][16*c +: 16] = m_x[c];
          r[s][16*c +: 16] = m_r[c];
        end
        e_x[s] = 8'(e_new_x);
        e_r[s] = 8'(e_new_r);
      end
    endfunction

    // a whole RUN
    function void run(int iterations, bit signed [15:0] kappa);
      zero_norm = 0;
      for (int iteration = 0; iteration < iterations; iteration++) begin
        dr_pass(kappa);
        turnaround();
        update_pass(iteration == 0);
      end
    endfunction

  endclass

endpackage
