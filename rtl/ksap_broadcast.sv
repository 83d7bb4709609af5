module ksap_broadcast (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [255:0]       beat_data,
  input  logic [7:0]         beat_valid,
  input  logic [7:0]         credit,
  input  logic [7:0]         start,
  output logic [3:0][255:0]  column_data,
  output logic [7:0]         engine_valid,
  output logic [7:0]         engine_credit,
  output logic [7:0]         engine_start,
  output logic               idle
);

  logic [1:0] side_idle;

  // each side has a near stage at its inner column and a far stage at its
  // outer one, with stage bits ordered near lower, near upper, far lower and
  // far upper
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int NEAR = side == 0 ? 1 : 2;
    localparam int FAR = side == 0 ? 0 : 3;

    logic [3:0]   near_valid_in;
    logic [3:0]   near_valid;
    logic [3:0]   near_credit;
    logic [3:0]   near_start;
    logic [255:0] near_data;
    logic         near_clk;
    logic [1:0]   far_valid;
    logic [1:0]   far_credit;
    logic [1:0]   far_start;
    logic [255:0] far_data;
    logic         far_clk;

    assign near_valid_in = {beat_valid[FAR + 4], beat_valid[FAR], beat_valid[NEAR + 4], beat_valid[NEAR]};

    // near stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid <= 4'd0;
        near_credit <= 4'd0;
        near_start <= 4'd0;
      end else begin
        near_valid <= near_valid_in;
        near_credit <= {credit[FAR + 4], credit[FAR], credit[NEAR + 4], credit[NEAR]};
        near_start <= {start[FAR + 4], start[FAR], start[NEAR + 4], start[NEAR]};
      end
    end

    ksap_clock_gate u_near_gate (
      .clk(clk),
      .enable(near_valid_in != 4'd0),
      .test_enable(scan_en),
      .gated_clk(near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_data <= beat_data;
    end

    // far stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_valid <= 2'd0;
        far_credit <= 2'd0;
        far_start <= 2'd0;
      end else begin
        far_valid <= near_valid[3:2];
        far_credit <= near_credit[3:2];
        far_start <= near_start[3:2];
      end
    end

    ksap_clock_gate u_far_gate (
      .clk(clk),
      .enable(near_valid[3:2] != 2'd0),
      .test_enable(scan_en),
      .gated_clk(far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_data <= near_data;
    end

    // engine pins
    assign column_data[NEAR] = near_data;
    assign column_data[FAR] = far_data;
    assign engine_valid[NEAR] = near_valid[0];
    assign engine_valid[NEAR + 4] = near_valid[1];
    assign engine_valid[FAR] = far_valid[0];
    assign engine_valid[FAR + 4] = far_valid[1];
    assign engine_credit[NEAR] = near_credit[0];
    assign engine_credit[NEAR + 4] = near_credit[1];
    assign engine_credit[FAR] = far_credit[0];
    assign engine_credit[FAR + 4] = far_credit[1];
    assign engine_start[NEAR] = near_start[0];
    assign engine_start[NEAR + 4] = near_start[1];
    assign engine_start[FAR] = far_start[0];
    assign engine_start[FAR + 4] = far_start[1];

    assign side_idle[side] = near_valid == 4'd0 && far_valid == 2'd0;
  end

  assign idle = side_idle == 2'b11;

endmodule
