`timescale 1ns/1ps

module xprop_engine_tb;

  localparam int IDLE_CYCLES = 400;

  // the minimum reset length unless a run asks for another
  int reset_cycles = 32;

  logic clk = 0;
  logic rst_n = 0;
  logic ld_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic sts_busy;
  logic sts_done;
  logic sts_zero_norm;
  logic [1:0] scan_out;

  ksap_engine dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'd0),
    .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;

  always @(negedge clk)
    ->xprop_pkg::sample;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
    xprop_pkg::checking = 1;

    repeat (IDLE_CYCLES) @(posedge clk);
    xprop_pkg::checking = 0;
    $display("XPROP watched %0d", xprop_pkg::watched);
    $display("XPROP unknown_at_start %0d", xprop_pkg::unknown_at_start);
    $display("XPROP unknown %0d", xprop_pkg::unknown);
    $display("XPROP idle_writes %0d", xprop_pkg::idle_writes);
    $display("XPROP end");
    $finish;
  end

endmodule
