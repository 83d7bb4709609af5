package ksap_pkg;

  // complex multiply-accumulate lanes, 1 to 3
  localparam int LANES = 1;

  localparam int SITE_CYCLES = 144 / LANES;
  localparam int DIRECTION_CYCLES = 18 / LANES;
  localparam int ROWS_PER_LANE = 6 / LANES;

  // rescaling jobs
  localparam logic [1:0] JOB_DR = 2'd0;
  localparam logic [1:0] JOB_X = 2'd1;
  localparam logic [1:0] JOB_R = 2'd2;

  // packet opcodes
  localparam logic [3:0] OP_LOAD_LINK = 4'd1;
  localparam logic [3:0] OP_LOAD_R = 4'd2;
  localparam logic [3:0] OP_UNLOAD_X = 4'd3;
  localparam logic [3:0] OP_UNLOAD_R = 4'd4;

  // redundant sign bits of a 40-bit value, 0 to 39
  function automatic logic [5:0] sign_bits40(logic [39:0] value);
    logic [5:0] count;
    logic done;
    count = 6'd0;
    done = 1'b0;
    for (int i = 38; i >= 0; i--) begin
      if (value[i] != value[39]) begin
        done = 1'b1;
      end
      if (!done) begin
        count = count + 6'd1;
      end
    end
    return count;
  endfunction

  // redundant sign bits of a 48-bit value, 0 to 47
  function automatic logic [5:0] sign_bits48(logic [47:0] value);
    logic [5:0] count;
    logic done;
    count = 6'd0;
    done = 1'b0;
    for (int i = 46; i >= 0; i--) begin
      if (value[i] != value[47]) begin
        done = 1'b1;
      end
      if (!done) begin
        count = count + 6'd1;
      end
    end
    return count;
  endfunction

  // a signed shift count limited to 0 to 63
  function automatic logic [5:0] shift_count(logic signed [10:0] count);
    if (count < 0) begin
      return 6'd0;
    end else if (count > 11'sd63) begin
      return 6'd63;
    end
    return count[5:0];
  endfunction

endpackage
