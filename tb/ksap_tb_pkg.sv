`timescale 1ns/1ps

package ksap_tb_pkg;

  localparam int OP_LOAD_LINK = 1;
  localparam int OP_LOAD_R = 2;
  localparam int OP_UNLOAD_X = 3;
  localparam int OP_UNLOAD_R = 4;
  localparam int OP_RUN = 5;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COLOUR = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ZERO_NORM = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_ITERATIONS = 12'h014;
  localparam logic [11:0] REG_KAPPA = 12'h018;
  localparam logic [11:0] REG_COLOUR_MASK = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_ID = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4B53_4150;

  localparam int STATUS_COLOUR = 16;
  localparam int STATUS_LOAD_IDLE = 17;
  localparam int STATUS_RUNNING = 18;

  localparam int ERROR_OPCODE = 0;
  localparam int ERROR_RANGE = 1;
  localparam int ERROR_LENGTH = 2;
  localparam int ERROR_MASK = 3;

  // header bits that carry no field
  localparam logic [255:0] HEADER_FIELDS = 256'hFFFF_0001_FFFF_FF0F;
  localparam logic [255:0] HEADER_RESERVED = ~HEADER_FIELDS;

  // kappa 0.1125 as a 16-bit fraction
  localparam logic [15:0] KAPPA_NOMINAL = 16'h0E66;

  // splitmix64, so that a seed gives the same stimulus in every simulator
  longint unsigned rng_state;

  // a second stream for the res_ready pattern, so that the main sequence does not depend
  // on the order in which a simulator runs processes at one time
  longint unsigned ready_rng_state;

  function automatic int ready_rng_below(int n);
    longint unsigned z;
    ready_rng_state = ready_rng_state + 64'h9E37_79B9_7F4A_7C15;
    z = ready_rng_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return int'((z >> 33) % longint'(n));
  endfunction

  function automatic void rng_seed(longint unsigned seed);
    rng_state = seed * 64'hD1B5_4A32_D192_ED03 + 64'h2545_F491_4F6C_DD1D;
    ready_rng_state = seed * 64'h2545_F491_4F6C_DD1D + 64'hD1B5_4A32_D192_ED03;
  endfunction

  function automatic longint unsigned rng64();
    longint unsigned z;
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned rng32();
    return int'(rng64() >> 32);
  endfunction

  function automatic int rng_below(int n);
    if (n <= 0)
      return 0;
    return int'((rng64() >> 33) % longint'(n));
  endfunction

  function automatic int rng_range(int low, int high);
    return low + rng_below(high - low + 1);
  endfunction

  function automatic bit rng_percent(int percent);
    return rng_below(100) < percent;
  endfunction

  function automatic real rng_real();
    return real'(rng64() >> 11) / 9007199254740992.0;
  endfunction

  function automatic logic [255:0] rng256();
    logic [255:0] value;
    for (int i = 0; i < 4; i++)
      value[64*i +: 64] = rng64();
    return value;
  endfunction

  // packets

  function automatic int link_length(int count);
    return (9 * count + 1) / 2;
  endfunction

  function automatic int r_length(int count);
    return 2 * count;
  endfunction

  function automatic int payload_length(int opcode, int count);
    case (opcode)
      OP_LOAD_LINK: return link_length(count);
      OP_LOAD_R: return r_length(count);
      default: return 0;
    endcase
  endfunction

  function automatic logic [255:0] header(int opcode, logic [7:0] mask, int first, int count,
                                          int length, logic [255:0] noise);
    logic [255:0] beat;
    beat = noise & HEADER_RESERVED;
    beat[3:0] = opcode[3:0];
    beat[15:8] = mask;
    beat[23:16] = first[7:0];
    beat[32:24] = count[8:0];
    beat[63:48] = length[15:0];
    return beat;
  endfunction

  // second beat of a spinor record
  function automatic logic [255:0] spinor_high(logic [383:0] mant, logic [7:0] exponent,
                                               logic [119:0] fill);
    return {fill, exponent, mant[383:256]};
  endfunction

  // stimulus values

  function automatic logic [15:0] quantize(real value);
    int m;
    m = int'(value * 32767.0);
    if (m > 32767)
      m = 32767;
    if (m < -32768)
      m = -32768;
    return m[15:0];
  endfunction

  // a random unitary 3x3 matrix, scaled, as 288 bits (element ij at 32(3i + j), real low)
  function automatic logic [287:0] unitary_link(real scale);
    real re [3][3];
    real im [3][3];
    real norm;
    real dot_re;
    real dot_im;
    logic [287:0] word;

    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 3; j++) begin
        re[i][j] = rng_real() * 2.0 - 1.0;
        im[i][j] = rng_real() * 2.0 - 1.0;
      end

    // orthonormal rows 0 and 1
    norm = 0.0;
    for (int j = 0; j < 3; j++)
      norm += re[0][j] * re[0][j] + im[0][j] * im[0][j];
    norm = $sqrt(norm);
    for (int j = 0; j < 3; j++) begin
      re[0][j] = re[0][j] / norm;
      im[0][j] = im[0][j] / norm;
    end
    dot_re = 0.0;
    dot_im = 0.0;
    for (int j = 0; j < 3; j++) begin
      dot_re += re[0][j] * re[1][j] + im[0][j] * im[1][j];
      dot_im += re[0][j] * im[1][j] - im[0][j] * re[1][j];
    end
    for (int j = 0; j < 3; j++) begin
      re[1][j] = re[1][j] - (dot_re * re[0][j] - dot_im * im[0][j]);
      im[1][j] = im[1][j] - (dot_re * im[0][j] + dot_im * re[0][j]);
    end
    norm = 0.0;
    for (int j = 0; j < 3; j++)
      norm += re[1][j] * re[1][j] + im[1][j] * im[1][j];
    norm = $sqrt(norm);
    for (int j = 0; j < 3; j++) begin
      re[1][j] = re[1][j] / norm;
      im[1][j] = im[1][j] / norm;
    end

    // row 2 is the conjugate of the cross product
    for (int j = 0; j < 3; j++) begin
      int a;
      int b;
      a = (j + 1) % 3;
      b = (j + 2) % 3;
      re[2][j] = (re[0][a] * re[1][b] - im[0][a] * im[1][b]) - (re[0][b] * re[1][a] - im[0][b] * im[1][a]);
      im[2][j] = -((re[0][a] * im[1][b] + im[0][a] * re[1][b]) - (re[0][b] * im[1][a] + im[0][b] * re[1][a]));
    end

    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++) begin
        word[32*(3*i+j) +: 16] = quantize(re[i][j] * scale);
        word[32*(3*i+j)+16 +: 16] = quantize(im[i][j] * scale);
      end
    return word;
  endfunction

  // mode 0 near-unitary, 1 unitary with noise, 2 any 16-bit values, 3 extreme values
  function automatic logic [287:0] random_link(int mode);
    logic [287:0] word;
    case (mode)
      0: word = unitary_link(0.95 + 0.05 * rng_real());
      1: begin
        word = unitary_link(0.8 + 0.2 * rng_real());
        for (int i = 0; i < 18; i++)
          word[16*i +: 16] = word[16*i +: 16] + 16'(rng_range(-300, 300));
      end
      2: begin
        word[255:0] = rng256();
        word[287:256] = rng32();
      end
      default: begin
        for (int i = 0; i < 18; i++)
          case (rng_below(4))
            0: word[16*i +: 16] = 16'h8000;
            1: word[16*i +: 16] = 16'h7FFF;
            2: word[16*i +: 16] = 16'hFFFF;
            default: word[16*i +: 16] = 16'(rng32());
          endcase
      end
    endcase
    return word;
  endfunction

  function automatic logic [1151:0] random_link_word(int mode);
    logic [1151:0] word;
    for (int mu = 0; mu < 4; mu++)
      word[288*mu +: 288] = random_link(mode);
    return word;
  endfunction

  // mode 0 values of one random size, 1 any 16-bit values, 2 extreme values, 3 zero
  function automatic logic [383:0] random_spinor(int mode);
    logic [383:0] word;
    int size;
    word = '0;
    case (mode)
      0: begin
        size = rng_range(2, 15);
        for (int i = 0; i < 24; i++)
          word[16*i +: 16] = 16'($signed(rng32()) >>> (31 - size));
      end
      1: begin
        for (int i = 0; i < 24; i++)
          word[16*i +: 16] = 16'(rng32());
      end
      2: begin
        for (int i = 0; i < 24; i++)
          case (rng_below(6))
            0: word[16*i +: 16] = 16'h8000;
            1: word[16*i +: 16] = 16'h7FFF;
            2: word[16*i +: 16] = 16'hFFFF;
            3: word[16*i +: 16] = 16'h0001;
            4: word[16*i +: 16] = 16'h0000;
            default: word[16*i +: 16] = 16'(rng32());
          endcase
      end
      default: word = '0;
    endcase
    return word;
  endfunction

  // mode 0 near zero, 1 moderate, 2 wide, 3 with the range ends
  function automatic logic [7:0] random_exponent(int mode);
    int value;
    case (mode)
      0: value = rng_range(-3, 3);
      1: value = rng_range(-10, 10);
      2: value = rng_range(-100, 100);
      default: begin
        case (rng_below(6))
          0: value = -128;
          1: value = 127;
          2: value = rng_range(-128, -110);
          3: value = rng_range(110, 127);
          default: value = rng_range(-128, 127);
        endcase
      end
    endcase
    return value[7:0];
  endfunction

  function automatic logic [15:0] random_kappa();
    case (rng_below(8))
      0: return 16'(rng32());
      1: return 16'(rng_range(-4260, -3277));
      default: return 16'(rng_range(3277, 4260));
    endcase
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++)
      n += value[i];
    return n;
  endfunction

endpackage
