`timescale 1ns/1ps

// Drives one chain with a pseudo-random pattern from the falling clock edge and reads
// its output there. Every flop starts unknown and the input is unknown before the
// pattern, so the first known output gives the chain length. From then on each output
// bit must equal the input bit that many cycles earlier, inverted once for every flop.
module scan_shift_chain #(
  parameter int CHAIN = 0,
  parameter int COMPARE = 512
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic finished,
  output int   length,
  output int   compared,
  output int   errors
);

  logic [31:0] lfsr;
  bit sent [$];
  int cycle;

  initial begin
    lfsr = 32'hACE1_0000 + CHAIN;
    scan_in = 1'bx;
    cycle = 0;
    length = -1;
    compared = 0;
    errors = 0;
    finished = 0;
  end

  always @(negedge clk) begin
    if (length < 0 && !$isunknown(scan_out))
      length = cycle;

    if (length >= 0 && !finished) begin
      if (scan_out !== (sent[cycle - length] ^ length[0])) begin
        errors++;
        if (errors <= 4)
          $display("SCAN chain %0d cycle %0d read %b, sent %b", CHAIN, cycle, scan_out, sent[cycle - length]);
      end
      compared++;
      finished = compared >= COMPARE;
    end

    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    scan_in = lfsr[0];
    sent.push_back(lfsr[0]);
    cycle++;
  end

endmodule
