module ksap_projection (
  input  logic [383:0]        spinor,
  input  logic                update,
  input  logic [1:0]          mu,
  input  logic                backward,
  input  logic                spin,
  input  logic                upper,
  input  logic [1:0]          colour,
  output logic signed [16:0]  h_re,
  output logic signed [16:0]  h_im
);

  logic [1:0]         first_spin;
  logic [1:0]         partner_spin;
  logic [3:0]         first_index;
  logic [3:0]         partner_index;
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] partner_re;
  logic signed [15:0] partner_im;
  logic               rotate;
  logic               negate;
  logic signed [16:0] term_re;
  logic signed [16:0] term_im;

  // in the update one value passes alone, spins 0 and 1 or spins 2 and 3
  assign first_spin = {update & upper, spin};
  assign partner_spin = {1'b1, spin ^ (mu < 2'd2)};
  assign first_index = 4'(3 * first_spin) + 4'(colour);
  assign partner_index = 4'(3 * partner_spin) + 4'(colour);

  always_comb begin
    first_re = signed'(spinor[15:0]);
    first_im = signed'(spinor[31:16]);
    partner_re = signed'(spinor[207:192]);
    partner_im = signed'(spinor[223:208]);
    for (int v = 1; v < 12; v++) begin
      if (first_index == 4'(v)) begin
        first_re = signed'(spinor[32 * v +: 16]);
        first_im = signed'(spinor[32 * v + 16 +: 16]);
      end
    end
    for (int v = 7; v < 12; v++) begin
      if (partner_index == 4'(v)) begin
        partner_re = signed'(spinor[32 * v +: 16]);
        partner_im = signed'(spinor[32 * v + 16 +: 16]);
      end
    end
  end

  // partner factor: sg times i for mu 0 and 2, negated for (mu 1, h0) and (mu 2, h1)
  assign rotate = (mu == 2'd0) || (mu == 2'd2);
  assign negate = !backward ^ (((mu == 2'd1) && !spin) || ((mu == 2'd2) && spin));

  always_comb begin
    if (rotate) begin
      term_re = -17'(partner_im);
      term_im = 17'(partner_re);
    end else begin
      term_re = 17'(partner_re);
      term_im = 17'(partner_im);
    end
    if (negate) begin
      term_re = -term_re;
      term_im = -term_im;
    end
    if (update) begin
      term_re = 17'sd0;
      term_im = 17'sd0;
    end
  end

  assign h_re = 17'(first_re) + term_re;
  assign h_im = 17'(first_im) + term_im;

endmodule
