`timescale 1ns/1ps

module scan_shift_engine_tb;

  localparam int CHAINS = 2;

  // longer than any chain with its compared bits
  localparam int CYCLE_LIMIT = 20000;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] finished;
  int length [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  logic ld_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic sts_busy;
  logic sts_done;
  logic sts_zero_norm;

  ksap_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .ld_valid(1'b0),
    .ld_ready(ld_ready),
    .ld_data(256'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .cfg_iterations(4'd1),
    .cfg_kappa(16'd0),
    .cmd_start(1'b0),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_zero_norm(sts_zero_norm),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    scan_shift_chain #(.CHAIN(k)) u_chain (
      .clk(clk),
      .scan_in(scan_in[k]),
      .scan_out(scan_out[k]),
      .finished(finished[k]),
      .length(length[k]),
      .compared(compared[k]),
      .errors(errors[k])
    );
  end

  // shift clock, 100 MHz
  always #5.0 clk = ~clk;

  initial begin
    for (int cycle = 0; cycle < CYCLE_LIMIT && finished !== {CHAINS{1'b1}}; cycle++)
      @(posedge clk);
    @(negedge clk);
    for (int k = 0; k < CHAINS; k++)
      $display("SCAN chain %0d length %0d compared %0d errors %0d", k, length[k], compared[k], errors[k]);
    $display("SCAN end");
    $finish;
  end

endmodule
