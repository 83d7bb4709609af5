module ksap_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_rst_n;

  // no scan flop of the kit has an asynchronous clear, so the pin reset is
  // the data input of a plain synchronizer and its assertion also takes two
  // edges
  ksap_sync u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(pin_rst_n),
    .q(synced_rst_n)
  );

  // released under test so that the capture cycle keeps its scan state
  assign rst_n = synced_rst_n | test_mode;

endmodule
