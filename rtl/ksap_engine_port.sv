module ksap_engine_port
  import ksap_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ld_valid,
  output logic                ld_ready,
  input  logic [255:0]        ld_data,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [255:0]        res_data,
  input  logic [3:0]          cfg_iterations,
  input  logic [15:0]         cfg_kappa,
  input  logic                cmd_start,
  output logic                sts_busy,
  output logic                sts_done,
  output logic                sts_zero_norm,

  // core reset and root clock gate
  output logic                core_rst_n,
  output logic                core_enable,

  // solve
  output logic                solve_start,
  output logic [3:0]          iterations,
  output logic signed [15:0]  kappa,
  input  logic                solve_done,
  input  logic                zero_norm,

  // load beat and memory requests
  output logic [255:0]        load_data,
  output logic [8:0]          link_we,
  output logic [7:0]          link_site,
  output logic                link_shared,
  output logic                link_swap,
  output logic [2:0]          r_ce,
  output logic [2:0]          r_we,
  output logic [2:0]          x_ce,
  output logic [7:0]          site_addr,
  output logic                exp_ce,
  output logic                exp_we,
  output logic [7:0]          exp_site,
  output logic [31:0]         exp_wd,

  // unload data
  input  logic [2:0][127:0]   r_rd,
  input  logic [2:0][127:0]   x_rd,
  input  logic [31:0]         exp_rd,
  input  logic [31:0]         exp_q
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_LINK,
    LOAD_R,
    UNLOAD,
    SOLVE
  } state_t;

  // the root gate stays open this long after the core reset ends
  localparam int RESET_TAIL = 16;

  logic               reset_pin;
  logic [4:0]         reset_tail;
  logic               ld_valid_q;
  logic               res_ready_q;
  logic               cmd_start_q;

  state_t             state;
  logic [7:0]         site;
  logic [8:0]         remaining;
  logic [3:0]         slot;
  logic               second_beat;
  logic               unload_x;
  logic [9:0]         credits;
  logic               read_issue;
  logic               read_pending;
  logic               read_second;
  logic               read_x;
  logic               exp_pending;
  logic [7:0]         exp_pending_site;
  logic [7:0]         r_exponent;

  logic               header;
  logic [3:0]         opcode;
  logic [7:0]         first;
  logic [8:0]         count;
  logic               beat;
  logic [3:0]         high_slot;
  logic               high_used;
  logic               finish;

  // pin registers and reset tree
  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    core_rst_n <= reset_pin;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_tail <= 5'(RESET_TAIL);
      ld_valid_q <= 1'b0;
      res_ready_q <= 1'b0;
      cmd_start_q <= 1'b0;
    end else begin
      if (reset_tail != 5'd0) begin
        reset_tail <= reset_tail - 5'd1;
      end
      ld_valid_q <= ld_valid;
      res_ready_q <= res_ready;
      cmd_start_q <= cmd_start;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_valid) begin
      load_data <= ld_data;
    end
    iterations <= cfg_iterations;
    kappa <= cfg_kappa;
  end

  assign core_enable = !reset_pin || !core_rst_n || reset_tail != 5'd0 || state != IDLE
                     || ld_valid_q || cmd_start_q;

  // header fields
  assign header = state == IDLE && ld_valid_q && reset_tail == 5'd0;
  assign opcode = load_data[3:0];
  assign first = load_data[23:16];
  assign count = load_data[32:24];
  assign beat = ld_valid_q && (state == LOAD_LINK || state == LOAD_R);

  // command state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      site <= '0;
      remaining <= '0;
      slot <= '0;
      second_beat <= 1'b0;
      unload_x <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (header) begin
            site <= first;
            remaining <= count;
            slot <= '0;
            second_beat <= 1'b0;
            unload_x <= opcode == OP_UNLOAD_X;
            case (opcode)
              OP_LOAD_LINK: state <= LOAD_LINK;
              OP_LOAD_R: state <= LOAD_R;
              OP_UNLOAD_X: state <= UNLOAD;
              OP_UNLOAD_R: state <= UNLOAD;
              default: state <= IDLE;
            endcase
          end else if (cmd_start_q) begin
            state <= SOLVE;
          end
        end
        LOAD_LINK: begin
          if (beat) begin
            if (slot >= 4'd7) begin
              site <= site + 8'd1;
              remaining <= remaining - 9'd1;
            end
            slot <= (slot >= 4'd7) ? slot - 4'd7 : slot + 4'd2;
          end
          if (finish) begin
            state <= IDLE;
          end
        end
        LOAD_R: begin
          if (beat) begin
            second_beat <= !second_beat;
            if (second_beat) begin
              site <= site + 8'd1;
              remaining <= remaining - 9'd1;
            end
          end
          if (finish) begin
            state <= IDLE;
          end
        end
        UNLOAD: begin
          if (read_issue) begin
            second_beat <= !second_beat;
            if (second_beat) begin
              site <= site + 8'd1;
              remaining <= remaining - 9'd1;
            end
          end
          if (finish) begin
            state <= IDLE;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign solve_start = state == IDLE && !header && cmd_start_q;

  // links: the low slot of a beat goes to macro slot, the high slot to the next macro
  assign high_slot = (slot == 4'd8) ? 4'd0 : slot + 4'd1;
  assign high_used = remaining > 9'd1 || slot != 4'd8;
  assign link_site = site;
  assign link_swap = slot[0];
  assign link_shared = slot == 4'd8;

  always_comb begin
    link_we = '0;
    if (state == LOAD_LINK && beat) begin
      link_we[slot] = 1'b1;
      if (high_used) begin
        link_we[high_slot] = 1'b1;
      end
    end
  end

  // spinors: beat 0 holds words 0 and 1, beat 1 word 2 and the exponent
  always_comb begin
    r_ce = '0;
    r_we = '0;
    x_ce = '0;
    if (state == LOAD_R && beat) begin
      r_we = second_beat ? 3'b100 : 3'b011;
      r_ce = r_we;
    end
    if (read_issue) begin
      if (unload_x) begin
        x_ce = second_beat ? 3'b100 : 3'b011;
      end else begin
        r_ce = second_beat ? 3'b100 : 3'b011;
      end
    end
  end

  assign site_addr = site;

  // LOAD_R keeps the x and Dr bytes: the word of the next site is read with the second beat,
  // and the site's word is written in the cycle after it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      exp_pending <= 1'b0;
    end else begin
      exp_pending <= state == LOAD_R && beat && second_beat;
    end
    if (state == LOAD_R && beat && second_beat) begin
      exp_pending_site <= site;
      r_exponent <= load_data[135:128];
    end
  end

  always_comb begin
    exp_ce = 1'b0;
    exp_we = 1'b0;
    exp_site = site;
    if (header && opcode == OP_LOAD_R) begin
      exp_ce = 1'b1;
      exp_site = first;
    end
    if (state == LOAD_R && beat && second_beat && remaining > 9'd1) begin
      exp_ce = 1'b1;
      exp_site = site + 8'd1;
    end
    if (exp_pending) begin
      exp_ce = 1'b1;
      exp_we = 1'b1;
      exp_site = exp_pending_site;
    end
    if (read_issue && second_beat) begin
      exp_ce = 1'b1;
    end
  end

  assign exp_wd = {8'd0, exp_q[23:8], r_exponent};

  // unload: one beat for each credit
  always_ff @(posedge clk) begin
    if (!core_rst_n || finish) begin
      credits <= '0;
    end else begin
      credits <= credits + 10'(res_ready_q) - 10'(read_issue);
    end
  end

  assign read_issue = state == UNLOAD && remaining != 9'd0 && credits != 10'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
    read_second <= second_beat;
    read_x <= unload_x;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= read_pending;
      if (read_pending && read_second) begin
        res_data <= {120'd0, read_x ? exp_rd[15:8] : exp_rd[7:0], read_x ? x_rd[2] : r_rd[2]};
      end else if (read_pending) begin
        res_data <= read_x ? {x_rd[1], x_rd[0]} : {r_rd[1], r_rd[0]};
      end else if (res_valid) begin
        res_data <= '0;
      end
    end
  end

  // completion
  always_comb begin
    finish = 1'b0;
    case (state)
      LOAD_LINK: finish = beat && remaining == 9'd1 && slot >= 4'd7;
      LOAD_R: finish = exp_pending && remaining == 9'd0;
      UNLOAD: finish = remaining == 9'd0 && !read_pending && !res_valid;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_zero_norm <= 1'b0;
      ld_ready <= 1'b0;
    end else begin
      sts_busy <= state != IDLE || header || solve_start;
      sts_done <= finish || (state == SOLVE && solve_done);
      ld_ready <= state == IDLE && !header && !solve_start && reset_tail == 5'd0;
      if (solve_start) begin
        sts_zero_norm <= 1'b0;
      end else if (zero_norm) begin
        sts_zero_norm <= 1'b1;
      end
    end
  end

endmodule
