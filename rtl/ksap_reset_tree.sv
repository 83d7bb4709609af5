module ksap_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       stream_rst_n,
  output logic       broadcast_rst_n,
  output logic       chain_rst_n,
  output logic       fifo_rst_n,
  output logic       control_rst_n,
  output logic       regs_rst_n,
  output logic       core_in_reset,
  output logic [7:0] engine_rst_n
);

  logic       root_rst_n;
  logic [3:0] column_rst_n;

  // root at the spine centre
  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  // one register for each block of the top
  always_ff @(posedge clk) begin
    stream_rst_n <= root_rst_n;
    broadcast_rst_n <= root_rst_n;
    chain_rst_n <= root_rst_n;
    fifo_rst_n <= root_rst_n;
    control_rst_n <= root_rst_n;
    regs_rst_n <= root_rst_n;
  end

  // core reset flag for the apb side, high exactly while the registers are reset
  always_ff @(posedge clk) begin
    core_in_reset <= !root_rst_n;
  end

  // engine resets pass one register for each column and one beside each pin
  always_ff @(posedge clk) begin
    column_rst_n <= {4{root_rst_n}};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      engine_rst_n[k] <= column_rst_n[k % 4];
    end
  end

endmodule
