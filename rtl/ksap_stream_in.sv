module ksap_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  input  logic [7:0]   engine_free,
  input  logic         unload_idle,
  input  logic         run_idle,
  input  logic [7:0]   run_engines,
  output logic [255:0] beat_data,
  output logic [7:0]   beat_valid,
  output logic         issue_load,
  output logic         issue_unload,
  output logic         issue_run,
  output logic [7:0]   issue_mask,
  output logic [8:0]   issue_count,
  output logic [3:0]   error_set,
  output logic         idle
);

  localparam int DEPTH = 3;

  localparam logic [3:0] OP_LOAD_LINK = 4'd1;
  localparam logic [3:0] OP_LOAD_R = 4'd2;
  localparam logic [3:0] OP_UNLOAD_X = 4'd3;
  localparam logic [3:0] OP_UNLOAD_R = 4'd4;
  localparam logic [3:0] OP_RUN = 4'd5;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD
  } state_t;

  logic [255:0]     entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       count;
  logic             write;
  logic             pop;
  logic             head_valid;

  state_t      state;
  logic        captured;
  logic        checked;
  logic [3:0]  opcode_q;
  logic        load_q;
  logic        unload_q;
  logic        run_q;
  logic [7:0]  mask_q;
  logic [7:0]  first_q;
  logic [8:0]  count_q;
  logic [15:0] length_q;
  logic [3:0]  errors_q;
  logic [15:0] remaining;
  logic [7:0]  payload_mask;

  logic        is_link;
  logic        is_r;
  logic        is_unload;
  logic        is_run;
  logic        known;
  logic [9:0]  end_site;
  logic [12:0] link_slots;
  logic [15:0] expected_length;
  logic        one_hot;
  logic [3:0]  errors;

  logic decide;
  logic discard;
  logic engines_ready;
  logic go;
  logic payload_pop;

  // skid buffer, written straight from the pins
  assign write = ld_valid && ld_ready;
  assign head_valid = count != 2'd0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ksap_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= ld_data;
    end

    assign entry[i] = data;
  end

  always_comb begin
    beat_data = entry[0];
    if (read_pointer == 2'd1) begin
      beat_data = entry[1];
    end
    if (read_pointer == 2'd2) begin
      beat_data = entry[2];
    end
  end

  // ready leaves room for a beat in each cycle that it is high, whatever
  // arrives in the cycle in which it is computed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      ld_ready <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(write) - 2'(pop);
      ld_ready <= accept && (count - 2'(pop)) <= 2'd1;
    end
  end

  // header fields, registered first because the head multiplexer is wide
  always_ff @(posedge clk) begin
    if (state == HEADER && !captured && head_valid) begin
      opcode_q <= beat_data[3:0];
      mask_q <= beat_data[15:8];
      first_q <= beat_data[23:16];
      count_q <= beat_data[32:24];
      length_q <= beat_data[63:48];
    end
  end

  assign is_link = opcode_q == OP_LOAD_LINK;
  assign is_r = opcode_q == OP_LOAD_R;
  assign is_unload = opcode_q == OP_UNLOAD_X || opcode_q == OP_UNLOAD_R;
  assign is_run = opcode_q == OP_RUN;
  assign known = is_link || is_r || is_unload || is_run;

  // header checks
  assign end_site = 10'(first_q) + 10'(count_q);
  assign link_slots = {count_q, 3'b000} + 13'(count_q) + 13'd1;
  assign one_hot = mask_q != 8'd0 && (mask_q & (mask_q - 8'd1)) == 8'd0;

  always_comb begin
    expected_length = 16'd0;
    if (is_link) begin
      expected_length = 16'(link_slots[12:1]);
    end
    if (is_r) begin
      expected_length = 16'({count_q, 1'b0});
    end
  end

  assign errors[0] = !known;
  assign errors[1] = known && !is_run && (count_q == 9'd0 || end_site > 10'd256);
  assign errors[2] = known && length_q != expected_length;
  assign errors[3] = (is_unload && !one_hot) || ((is_link || is_r) && mask_q == 8'd0);

  // issue
  assign decide = state == HEADER && checked;
  assign discard = decide && errors_q != 4'd0;

  always_comb begin
    engines_ready = 1'b0;
    if (load_q) begin
      engines_ready = (engine_free | ~mask_q) == 8'hff;
    end
    if (unload_q) begin
      engines_ready = unload_idle && (engine_free & mask_q) != 8'd0;
    end
    if (run_q) begin
      engines_ready = run_idle && (engine_free | ~run_engines) == 8'hff;
    end
  end

  assign go = decide && errors_q == 4'd0 && engines_ready;
  assign issue_load = go && load_q;
  assign issue_unload = go && unload_q;
  assign issue_run = go && run_q;
  assign issue_mask = mask_q;
  assign issue_count = count_q;
  assign error_set = discard ? errors_q : 4'd0;

  assign payload_pop = state != HEADER && head_valid;
  assign pop = discard || go || payload_pop;

  always_comb begin
    beat_valid = 8'd0;
    if (issue_load || issue_unload) begin
      beat_valid = mask_q;
    end
    if (state == PAYLOAD && head_valid) begin
      beat_valid = payload_mask;
    end
  end

  // packet decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      captured <= 1'b0;
      checked <= 1'b0;
      remaining <= 16'd0;
      payload_mask <= 8'd0;
    end else begin
      if (state == HEADER && !captured && head_valid) begin
        captured <= 1'b1;
      end
      if (captured) begin
        checked <= 1'b1;
      end
      if (discard || go) begin
        captured <= 1'b0;
        checked <= 1'b0;
      end
      if (discard && length_q != 16'd0) begin
        state <= DISCARD;
        remaining <= length_q;
      end
      if (issue_load) begin
        state <= PAYLOAD;
        remaining <= length_q;
        payload_mask <= mask_q;
      end
      if (payload_pop) begin
        remaining <= remaining - 16'd1;
        if (remaining == 16'd1) begin
          state <= HEADER;
        end
      end
    end
  end

  // checked header, held while it waits for its engines
  always_ff @(posedge clk) begin
    if (captured && !checked) begin
      load_q <= is_link || is_r;
      unload_q <= is_unload;
      run_q <= is_run;
      errors_q <= errors;
    end
  end

  assign idle = count == 2'd0 && state == HEADER && !captured;

endmodule
