module ksap_result_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  input  logic         credit_take,
  output logic         credit_available
);

  // the output register is one of the DEPTH entries
  localparam int DEPTH = 8;
  localparam int STORE = DEPTH - 1;

  logic [255:0]     store [STORE];
  logic [STORE-1:0] store_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       stored;
  logic             store_empty;
  logic             pop;
  logic             head_from_store;
  logic             head_from_input;
  logic             head_load;
  logic             store_write;
  logic [255:0]     store_head;
  logic             head_clk;
  logic [3:0]       credits;

  assign pop = res_valid && res_ready;
  assign store_empty = stored == 3'd0;
  assign head_from_store = pop && !store_empty;
  assign head_from_input = write_valid && store_empty && (!res_valid || pop);
  assign head_load = head_from_store || head_from_input;
  assign store_write = write_valid && !head_from_input;

  // storage ring
  for (genvar i = 0; i < STORE; i++) begin : g_store
    ksap_clock_gate u_gate (
      .clk(clk),
      .enable(store_write && write_pointer == i),
      .test_enable(scan_en),
      .gated_clk(store_clk[i])
    );

    logic [255:0] data;

    always_ff @(posedge store_clk[i]) begin
      data <= write_data;
    end

    assign store[i] = data;
  end

  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == 3'(i)) begin
        store_head = store[i];
      end
    end
  end

  // output register
  ksap_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= store_empty ? write_data : store_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 3'd0;
    end else begin
      res_valid <= head_load || (res_valid && !pop);
      if (store_write) begin
        write_pointer <= write_pointer == 3'(STORE - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (head_from_store) begin
        read_pointer <= read_pointer == 3'(STORE - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + 3'(store_write) - 3'(head_from_store);
    end
  end

  // one count for free entries less the beats in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(DEPTH);
    end else begin
      credits <= credits - 4'(credit_take) + 4'(pop);
    end
  end

  assign credit_available = credits != 4'd0;

endmodule
