`timescale 1ns/1ps

module xprop_tb;

  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;

  // the minimum reset length unless a run asks for another
  int core_reset_cycles = 32;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic ld_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic [17:0] scan_out;

  ksap_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(1'b0),
    .ld_ready(ld_ready),
    .ld_data(256'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // scan_out is not watched, because it carries scan data only in shift mode
  xprop_watch #(.COUNT(5)) u_pins (
    .signals({irq, apb_slverr, apb_ready, res_valid, ld_ready}),
    .write(1'b0)
  );

  always #0.625 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  always @(negedge clk)
    ->xprop_pkg::sample;

  initial begin
    void'($value$plusargs("reset_cycles=%d", core_reset_cycles));
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
      end
      begin
        repeat (core_reset_cycles) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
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
