module ksap_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_reset_sync;
  logic   core_reset_seen;
  logic   fail;

  ksap_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  ksap_sync u_core_reset_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_in_reset),
    .q(core_reset_sync)
  );

  assign fail = error || core_reset_seen || core_reset_sync;

  // a new request waits until the last acknowledge has fallen, which also
  // covers an apb reset in mid-transfer
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      core_reset_seen <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= 1'b0;
      case (state)
        IDLE: begin
          if (apb_sel && !apb_ready && !acknowledge_sync) begin
            if (core_reset_sync) begin
              apb_ready <= 1'b1;
              apb_slverr <= 1'b1;
              apb_rdata <= 32'd0;
            end else begin
              request <= 1'b1;
              core_reset_seen <= 1'b0;
              state <= WAIT_ACKNOWLEDGE;
            end
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (core_reset_sync) begin
            core_reset_seen <= 1'b1;
          end
          if (acknowledge_sync) begin
            request <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= fail;
            apb_rdata <= fail ? 32'd0 : read_data;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // captured in the setup phase, which may fall while the last acknowledge
  // is still being released, and held while the request is high
  always_ff @(posedge pclk) begin
    if (apb_sel && !apb_enable && state != WAIT_ACKNOWLEDGE) begin
      address <= apb_addr[11:2];
      write <= apb_write;
      write_data <= apb_wdata[15:0];
    end
  end

endmodule
