module ksap_read_registers (
  input  logic               clk,

  input  logic [8:0][127:0]  link_rd,
  input  logic [2:0][127:0]  r_rd,
  input  logic [2:0][127:0]  x_rd,
  input  logic [2:0][127:0]  dr_rd,
  input  logic [31:0]        exp_rd,

  input  logic               link_load,
  input  logic [1:0]         link_mu,
  input  logic               neighbour_load,
  input  logic               neighbour_from_dr,
  input  logic               centre_load,
  input  logic               x_load,
  input  logic               exp_load,

  output logic [287:0]       link_q,
  output logic [383:0]       neighbour_q,
  output logic [383:0]       centre_q,
  output logic [383:0]       x_q,
  output logic [31:0]        exp_q
);

  logic [1151:0] link_word;

  assign link_word = link_rd;

  // each register loads only in the cycle after a read of its macros
  always_ff @(posedge clk) begin
    if (link_load) begin
      link_q <= link_word[288 * link_mu +: 288];
    end
    if (neighbour_load) begin
      neighbour_q <= neighbour_from_dr ? dr_rd : r_rd;
    end
    if (centre_load) begin
      centre_q <= r_rd;
    end
    if (x_load) begin
      x_q <= x_rd;
    end
    if (exp_load) begin
      exp_q <= exp_rd;
    end
  end

endmodule
