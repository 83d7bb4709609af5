module ksap_result_chain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        grant,
  input  logic [7:0]        engine_valid,
  input  logic [7:0][255:0] engine_data,
  input  logic [7:0]        engine_ready,
  input  logic [7:0]        engine_done,
  input  logic [7:0]        engine_zero_norm,
  output logic              beat_valid,
  output logic [255:0]      beat_data,
  output logic [7:0]        ready,
  output logic [7:0]        done,
  output logic [7:0]        zero_norm
);

  logic [7:0]         take;
  logic [1:0]         side_valid;
  logic [1:0][255:0]  side_data;

  // only the engine that holds the unload grant reaches the chain
  assign take = grant & engine_valid;

  // each side flows from its outer column to its inner one and meets the
  // other side at the fifo, and every stage masks what it takes by the valid
  // bit that goes with it, because a gated stage keeps its last beat
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int NEAR = side == 0 ? 1 : 2;
    localparam int FAR = side == 0 ? 0 : 3;

    logic         far_valid_in;
    logic         far_valid;
    logic [255:0] far_data;
    logic         far_clk;
    logic         near_valid_in;
    logic         near_valid;
    logic [255:0] near_data;
    logic         near_clk;
    logic [1:0]   far_ready;
    logic [1:0]   far_done;
    logic [1:0]   far_zero_norm;
    logic [3:0]   near_ready;
    logic [3:0]   near_done;
    logic [3:0]   near_zero_norm;

    // far stage
    assign far_valid_in = take[FAR] || take[FAR + 4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_valid <= 1'b0;
      end else begin
        far_valid <= far_valid_in;
      end
    end

    ksap_clock_gate u_far_gate (
      .clk(clk),
      .enable(far_valid_in),
      .test_enable(scan_en),
      .gated_clk(far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_data <= (engine_data[FAR] & {256{take[FAR]}}) | (engine_data[FAR + 4] & {256{take[FAR + 4]}});
    end

    // near stage
    assign near_valid_in = far_valid || take[NEAR] || take[NEAR + 4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid <= 1'b0;
      end else begin
        near_valid <= near_valid_in;
      end
    end

    ksap_clock_gate u_near_gate (
      .clk(clk),
      .enable(near_valid_in),
      .test_enable(scan_en),
      .gated_clk(near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_data <= (far_data & {256{far_valid}}) | (engine_data[NEAR] & {256{take[NEAR]}}) | (engine_data[NEAR + 4] & {256{take[NEAR + 4]}});
    end

    assign side_valid[side] = near_valid;
    assign side_data[side] = near_data & {256{near_valid}};

    // engine status, along the same stages
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_ready <= 2'd0;
        far_done <= 2'd0;
        far_zero_norm <= 2'd0;
        near_ready <= 4'd0;
        near_done <= 4'd0;
        near_zero_norm <= 4'd0;
      end else begin
        far_ready <= {engine_ready[FAR + 4], engine_ready[FAR]};
        far_done <= {engine_done[FAR + 4], engine_done[FAR]};
        far_zero_norm <= {engine_zero_norm[FAR + 4], engine_zero_norm[FAR]};
        near_ready <= {far_ready, engine_ready[NEAR + 4], engine_ready[NEAR]};
        near_done <= {far_done, engine_done[NEAR + 4], engine_done[NEAR]};
        near_zero_norm <= {far_zero_norm, engine_zero_norm[NEAR + 4], engine_zero_norm[NEAR]};
      end
    end

    assign ready[NEAR] = near_ready[0];
    assign ready[NEAR + 4] = near_ready[1];
    assign ready[FAR] = near_ready[2];
    assign ready[FAR + 4] = near_ready[3];
    assign done[NEAR] = near_done[0];
    assign done[NEAR + 4] = near_done[1];
    assign done[FAR] = near_done[2];
    assign done[FAR + 4] = near_done[3];
    assign zero_norm[NEAR] = near_zero_norm[0];
    assign zero_norm[NEAR + 4] = near_zero_norm[1];
    assign zero_norm[FAR] = near_zero_norm[2];
    assign zero_norm[FAR + 4] = near_zero_norm[3];
  end

  // into the fifo
  assign beat_valid = side_valid != 2'd0;
  assign beat_data = side_data[0] | side_data[1];

endmodule
