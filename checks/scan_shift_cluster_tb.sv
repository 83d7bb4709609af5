`timescale 1ns/1ps

module scan_shift_cluster_tb;

  localparam int CHAINS = 18;
  localparam int APB_CHAIN = 17;

  // longer than any chain with its compared bits
  localparam int CYCLE_LIMIT = 20000;

  logic clk = 0;
  logic pclk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] finished;
  int length [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  logic ld_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;

  ksap_cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .ld_valid(1'b0),
    .ld_ready(ld_ready),
    .ld_data(256'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    scan_shift_chain #(.CHAIN(k)) u_chain (
      .clk(k == APB_CHAIN ? pclk : clk),
      .scan_in(scan_in[k]),
      .scan_out(scan_out[k]),
      .finished(finished[k]),
      .length(length[k]),
      .compared(compared[k]),
      .errors(errors[k])
    );
  end

  // both clocks shift at 100 MHz
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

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
