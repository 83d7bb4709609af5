`timescale 1ns/1ps

package xprop_pkg;

  event sample;
  bit checking;
  int watched;
  int unknown_at_start;
  int unknown;
  int idle_writes;

endpackage

// Bound into the engines and the SRAM models, so that the same watch serves the RTL
// and the netlists.
module xprop_watch #(
  parameter int COUNT = 1
) (
  input logic [COUNT-1:0] signals,
  input logic             write
);

  bit seen [COUNT];
  bit started;

  initial
    xprop_pkg::watched += COUNT;

  // unknowns at the first sample show that the run starts from X
  always @(xprop_pkg::sample) begin
    if (!started)
      for (int k = 0; k < COUNT; k++)
        xprop_pkg::unknown_at_start += $isunknown(signals[k]);
    started = 1;

    if (xprop_pkg::checking) begin
      for (int k = 0; k < COUNT; k++)
        if ($isunknown(signals[k]) && !seen[k]) begin
          seen[k] = 1;
          xprop_pkg::unknown++;
          $display("XPROP unknown %m bit %0d at %0.3f ns", k, $realtime);
        end
      if (write === 1'b1) begin
        xprop_pkg::idle_writes++;
        $display("XPROP write while idle %m at %0.3f ns", $realtime);
      end
    end
  end

endmodule

bind ksap_engine xprop_watch #(.COUNT(5)) u_xprop_watch (
  .signals({sts_zero_norm, sts_done, sts_busy, res_valid, ld_ready}),
  .write(1'b0)
);

bind fakeram_256x128 xprop_watch #(.COUNT(2)) u_xprop_watch (
  .signals({we_in, ce_in}),
  .write(ce_in & we_in)
);

bind fakeram7_256x32 xprop_watch #(.COUNT(2)) u_xprop_watch (
  .signals({we_in, ce_in}),
  .write(ce_in & we_in)
);
