module ksap_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [15:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,
  input  logic [3:0]  error_set,
  input  logic [7:0]  busy,
  input  logic        load_idle,
  input  logic        issue_run,
  input  logic        run_active,
  input  logic        run_complete,
  input  logic [7:0]  run_started,
  input  logic        run_colour,
  input  logic [7:0]  zero_norm_write,
  input  logic [7:0]  zero_norm_value,
  output logic        colour,
  output logic [7:0]  run_engines,
  output logic [3:0]  iterations,
  output logic [15:0] kappa,
  output logic        irq_level
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] COLOUR = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] ZERO_NORM = 10'h003;
  localparam logic [9:0] ERROR = 10'h004;
  localparam logic [9:0] ITERATIONS = 10'h005;
  localparam logic [9:0] KAPPA = 10'h006;
  localparam logic [9:0] COLOUR_MASK = 10'h007;
  localparam logic [9:0] IRQ_STATUS = 10'h008;
  localparam logic [9:0] ID = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4B534150;

  logic [7:0]  colour_mask;
  logic        colour_next;
  logic [7:0]  colour_mask_next;
  logic        request_sync;
  logic        access;
  logic        refused;
  logic        write_enable;
  logic [31:0] register_data;

  logic       irq_enable;
  logic [7:0] done;
  logic [7:0] zero_norm;
  logic [3:0] packet_error;
  logic       irq_done;

  // address, direction and data are held by the apb side while the request
  // is high
  ksap_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  assign access = request_sync && !acknowledge;

  always_comb begin
    refused = 1'b0;
    if (address > ID) begin
      refused = 1'b1;
    end
    if (write && address == ITERATIONS && (write_data[3:0] == 4'd0 || write_data[3:0] > 4'd8)) begin
      refused = 1'b1;
    end
    if (write && address == COLOUR && (run_active || issue_run)) begin
      refused = 1'b1;
    end
    if (!rst_n) begin
      refused = 1'b1;
    end
  end

  assign write_enable = access && write && !refused;

  always_comb begin
    register_data = 32'd0;
    case (address)
      CTRL: register_data = {31'd0, irq_enable};
      COLOUR: register_data = {31'd0, colour};
      STATUS: register_data = {13'd0, run_active, load_idle, colour, done, busy};
      ZERO_NORM: register_data = {24'd0, zero_norm};
      ERROR: register_data = {28'd0, packet_error};
      ITERATIONS: register_data = {28'd0, iterations};
      KAPPA: register_data = {16'd0, kappa};
      COLOUR_MASK: register_data = {24'd0, colour_mask};
      IRQ_STATUS: register_data = {31'd0, irq_done};
      ID: register_data = ID_VALUE;
      default: register_data = 32'd0;
    endcase
  end

  // acknowledge and read data are cleared by the falling request, never by
  // the core reset, so a core reset can't change what the apb side captures
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
    if (!request_sync) begin
      read_data <= 32'd0;
      error <= 1'b0;
    end else if (access) begin
      read_data <= refused || write ? 32'd0 : register_data;
      error <= refused;
    end
  end

  // colour and the engines that the next run starts, kept in step
  always_comb begin
    colour_next = colour;
    if (write_enable && address == COLOUR) begin
      colour_next = write_data[0];
    end
    if (run_complete) begin
      colour_next = !run_colour;
    end
  end

  always_comb begin
    colour_mask_next = colour_mask;
    if (write_enable && address == COLOUR_MASK) begin
      colour_mask_next = write_data[7:0];
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      colour <= 1'b0;
      done <= 8'd0;
      zero_norm <= 8'd0;
      packet_error <= 4'd0;
      iterations <= 4'd1;
      kappa <= 16'd0;
      colour_mask <= 8'h5A;
      run_engines <= 8'hA5;
      irq_done <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      if (write_enable && address == CTRL) begin
        irq_enable <= write_data[0];
      end

      colour <= colour_next;
      colour_mask <= colour_mask_next;
      run_engines <= colour_next ? colour_mask_next : ~colour_mask_next;

      if (issue_run) begin
        done <= 8'd0;
      end
      if (run_complete) begin
        done <= run_started;
      end

      zero_norm <= (zero_norm & ~zero_norm_write) | (zero_norm_value & zero_norm_write);

      if (write_enable && address == ERROR) begin
        packet_error <= (packet_error & ~write_data[3:0]) | error_set;
      end else begin
        packet_error <= packet_error | error_set;
      end

      if (write_enable && address == ITERATIONS) begin
        iterations <= write_data[3:0];
      end

      if (write_enable && address == KAPPA) begin
        kappa <= write_data[15:0];
      end

      if (write_enable && address == IRQ_STATUS) begin
        irq_done <= (irq_done && !write_data[0]) || run_complete;
      end else begin
        irq_done <= irq_done || run_complete;
      end

      irq_level <= irq_enable && irq_done;
    end
  end

endmodule
