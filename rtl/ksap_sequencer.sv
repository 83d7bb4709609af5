module ksap_sequencer
  import ksap_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // solve command
  input  logic                solve_start,
  input  logic [3:0]          iterations,
  output logic                solving,
  output logic                solve_done,
  input  logic                update_go,

  // memory requests of the load and unload port
  input  logic [8:0]          port_link_we,
  input  logic [7:0]          port_link_site,
  input  logic                port_link_shared,
  input  logic [2:0]          port_r_ce,
  input  logic [2:0]          port_r_we,
  input  logic [2:0]          port_x_ce,
  input  logic [7:0]          port_site,
  input  logic                port_exp_ce,
  input  logic                port_exp_we,
  input  logic [7:0]          port_exp_site,

  // writes of the rescaling unit
  input  logic [2:0]          word_write,
  input  logic [1:0]          word_kind,
  input  logic [7:0]          word_site,
  input  logic                exp_write,
  input  logic [7:0]          exp_site,

  // macro controls
  output logic [8:0]          link_ce,
  output logic [8:0]          link_we,
  output logic [7:0]          link_addr,
  output logic [7:0]          link_addr0,
  output logic [2:0]          r_ce,
  output logic [2:0]          r_we,
  output logic [7:0]          r_addr,
  output logic [2:0]          x_ce,
  output logic [2:0]          x_we,
  output logic [7:0]          x_addr,
  output logic [2:0]          dr_ce,
  output logic [2:0]          dr_we,
  output logic [7:0]          dr_addr,
  output logic                exp_ce,
  output logic                exp_we,
  output logic [7:0]          exp_addr,

  // read registers
  output logic                link_load,
  output logic [1:0]          link_mu,
  output logic                neighbour_load,
  output logic                neighbour_from_dr,
  output logic                centre_load,
  output logic                x_load,
  output logic                exp_load,
  input  logic [31:0]         exp_q,

  // lanes, operand stage
  output logic                lane_valid,
  output logic                lane_update,
  output logic [1:0]          lane_mu,
  output logic                lane_backward,
  output logic [2:0]          lane_row,
  output logic [1:0]          lane_column,
  output logic [3:0]          lane_group,

  // site accumulator
  output logic                row_valid,
  output logic [1:0]          row_lane,
  output logic                row_spin,
  output logic [1:0]          row_colour,
  output logic [1:0]          row_mu,
  output logic                row_backward,
  output logic                row_masked,
  output logic [5:0]          row_shift,
  output logic                sum_valid,
  output logic [2:0]          sum_entry,
  output logic                phase_r,
  output logic                transfer,

  // rescaling jobs
  output logic                job_load,
  output logic [1:0]          job_kind,
  output logic signed [9:0]   job_base,
  output logic [5:0]          job_centre_shift,
  output logic [7:0]          job_site,
  output logic [15:0]         job_keep,
  output logic                job_last,
  input  logic signed [9:0]   base_x,
  input  logic signed [9:0]   base_r,
  input  logic [7:0]          e_d_byte,

  // dot products and update parameters
  output logic                dot_clear,
  output logic                reference_reset,
  output logic                reference_sweep,
  output logic                site_load,
  output logic                first_iteration
);

  localparam int C = SITE_CYCLES;
  localparam int D = DIRECTION_CYCLES;
  localparam int PROLOGUE = 13;
  localparam int UPDATE_CYCLES = 17;
  localparam int TAIL_END = LANES + 2;

  typedef enum logic [2:0] {
    IDLE,
    DR_PASS,
    TURN,
    UPDATE,
    SWEEP
  } state_t;

  state_t             state;
  logic [3:0]         iteration;
  logic signed [9:0]  window;
  logic [7:0]         phase;
  logic [2:0]         direction;
  logic [4:0]         step;
  logic [2:0]         row;
  logic [1:0]         column;
  logic [7:0]         last_phase;
  logic               window_end;
  logic               lanes_on;
  logic [8:0]         update_site;
  logic [4:0]         update_cycle;

  logic [7:0]         site;
  logic [7:0]         next_site;
  logic [7:0]         previous_site;

  // exponents of the next, current and rescaled sites
  logic [7:0][7:0]    next_neighbour_e;
  logic signed [7:0]  next_reference;
  logic [7:0]         next_centre_e;
  logic [7:0]         next_x_e;
  logic [7:0][7:0]    current_neighbour_e;
  logic signed [7:0]  current_reference;
  logic [7:0]         current_centre_e;
  logic [7:0]         current_x_e;
  logic signed [7:0]  rescale_reference;
  logic [7:0]         rescale_centre_e;
  logic [7:0]         rescale_x_e;

  // reads, decided one cycle ahead and held in the address and enable registers
  logic               exp_read;
  logic               sweep_read;
  logic [3:0]         exp_slot;
  logic [7:0]         exp_read_addr;
  logic               exp_masked;
  logic               neighbour_read;
  logic [7:0]         read_site;
  logic [2:0]         read_direction;
  logic               read_masked;
  logic [7:0]         neighbour_addr;
  logic [7:0]         link_read_addr;
  logic               centre_read;
  logic               update_read;
  logic               dr_read_update;

  logic               exp_read_q;
  logic [7:0]         exp_read_addr_q;
  logic               neighbour_read_q;
  logic [1:0]         link_mu_q;
  logic [7:0]         neighbour_addr_q;
  logic [7:0]         link_read_addr_q;
  logic               centre_read_q;
  logic [7:0]         centre_addr_q;
  logic               r_read_update_q;
  logic               x_read_update_q;
  logic               dr_read_update_q;
  logic [7:0]         update_addr_q;

  logic [2:0]         exp_valid_line;
  logic [2:0]         sweep_line;
  logic [2:0][3:0]    exp_slot_line;

  // lane commands waiting for the accumulator
  logic [5:0]         row_end_valid;
  logic [5:0][2:0]    row_end_row;
  logic [5:0][1:0]    row_end_mu;
  logic [5:0]         row_end_backward;
  logic [5:0]         row_end_masked;
  logic [5:0][5:0]    row_end_shift;
  logic               direction_masked;
  logic [5:0]         direction_shift;

  function automatic logic masked(logic [7:0] at, logic [2:0] dir);
    logic [1:0] coordinate;
    coordinate = at[2 * dir[2:1] +: 2];
    return dir[0] ? (coordinate == 2'd0) : (coordinate == 2'd3);
  endfunction

  function automatic logic [7:0] neighbour(logic [7:0] at, logic [2:0] dir);
    logic [7:0] stride;
    stride = 8'd1 << (2 * dir[2:1]);
    return dir[0] ? at - stride : at + stride;
  endfunction

  assign last_phase = (window < 0) ? 8'(PROLOGUE - 1) : ((window == 10'sd256) ? 8'(TAIL_END) : 8'(C - 1));
  assign window_end = state == DR_PASS && phase == last_phase;
  assign lanes_on = state == DR_PASS && window >= 0 && window < 10'sd256;
  assign site = 8'(window);
  assign next_site = site + 8'd1;
  assign previous_site = site - 8'd1;

  // pass and window counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
      window <= '0;
      phase <= '0;
      direction <= '0;
      step <= '0;
      row <= '0;
      column <= '0;
      update_site <= '0;
      update_cycle <= '0;
      first_iteration <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (solve_start) begin
            state <= SWEEP;
            iteration <= 4'd1;
            first_iteration <= 1'b1;
            phase <= '0;
          end
        end
        SWEEP: begin
          phase <= phase + 8'd1;
          if (phase == 8'd255) begin
            state <= DR_PASS;
            window <= -10'sd1;
          end
        end
        DR_PASS: begin
          if (window_end) begin
            phase <= '0;
            direction <= '0;
            step <= '0;
            row <= '0;
            column <= '0;
            window <= window + 10'sd1;
            if (window == 10'sd256) begin
              state <= TURN;
            end
          end else begin
            phase <= phase + 8'd1;
            if (step == 5'(D - 1)) begin
              step <= '0;
              direction <= direction + 3'd1;
              row <= '0;
              column <= '0;
            end else begin
              step <= step + 5'd1;
              if (column == 2'd2) begin
                column <= '0;
                row <= row + 3'd1;
              end else begin
                column <= column + 2'd1;
              end
            end
          end
        end
        TURN: begin
          if (update_go) begin
            state <= UPDATE;
            update_site <= '0;
            update_cycle <= '0;
          end
        end
        UPDATE: begin
          if (update_cycle == 5'(UPDATE_CYCLES - 1)) begin
            update_cycle <= '0;
            update_site <= update_site + 9'd1;
          end else begin
            update_cycle <= update_cycle + 5'd1;
          end
          // the drain ends with the last r word of site 255
          if (update_site == 9'd256 && update_cycle == 5'd12) begin
            first_iteration <= 1'b0;
            if (iteration == iterations) begin
              state <= IDLE;
            end else begin
              state <= DR_PASS;
              iteration <= iteration + 4'd1;
              window <= -10'sd1;
              phase <= '0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign solving = state != IDLE;
  assign solve_done = state == UPDATE && update_site == 9'd256 && update_cycle == 5'd12 && iteration == iterations;
  assign dot_clear = state == DR_PASS && window < 0 && phase == 8'd0;

  // exponent reads for the next site in cycles 1 to 9: centre, then the eight neighbours
  assign exp_slot = 4'(phase);
  assign exp_read_addr = (exp_slot == 4'd0) ? next_site : neighbour(next_site, 3'(exp_slot - 4'd1));
  assign exp_masked = (exp_slot != 4'd0) && masked(next_site, 3'(exp_slot - 4'd1));
  assign exp_read = state == DR_PASS && window < 10'sd255 && phase < 8'd9 && !exp_masked;

  // the sweep reads exponent word p in its cycle p, for the block reference exponent
  assign sweep_read = state == SWEEP;

  // the word of each exponent read is in exp_q three cycles after the read was decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid_line <= '0;
      sweep_line <= '0;
      exp_load <= 1'b0;
    end else begin
      exp_valid_line <= {exp_valid_line[1:0], exp_read};
      sweep_line <= {sweep_line[1:0], sweep_read};
      exp_load <= exp_ce && !exp_we;
    end
    exp_slot_line <= {exp_slot_line[1:0], exp_slot};
  end

  always_ff @(posedge clk) begin
    if (exp_valid_line[2] && state == DR_PASS) begin
      if (exp_slot_line[2] == 4'd0) begin
        next_centre_e <= exp_q[7:0];
        next_x_e <= exp_q[15:8];
        next_reference <= signed'(exp_q[7:0]);
      end else begin
        next_neighbour_e[3'(exp_slot_line[2] - 4'd1)] <= exp_q[7:0];
        if (signed'(exp_q[7:0]) > next_reference) begin
          next_reference <= signed'(exp_q[7:0]);
        end
      end
    end
    if (window_end) begin
      current_neighbour_e <= next_neighbour_e;
      current_reference <= next_reference;
      current_centre_e <= next_centre_e;
      current_x_e <= next_x_e;
      rescale_reference <= current_reference;
      rescale_centre_e <= current_centre_e;
      rescale_x_e <= current_x_e;
    end
  end

  // neighbour and link reads for the next direction, two cycles ahead of the lanes
  always_comb begin
    if (window < 0 || direction == 3'd7) begin
      read_site = next_site;
      read_direction = 3'd0;
    end else begin
      read_site = site;
      read_direction = direction + 3'd1;
    end
  end

  assign read_masked = masked(read_site, read_direction);
  assign neighbour_addr = neighbour(read_site, read_direction);
  assign link_read_addr = read_direction[0] ? neighbour_addr : read_site;
  assign neighbour_read = state == DR_PASS && phase == last_phase - 8'd2 && window < 10'sd255 && !read_masked
                        || lanes_on && step == 5'(D - 3) && direction != 3'd7 && !read_masked;

  // the centre of the site being rescaled, read in cycle 1
  assign centre_read = state == DR_PASS && window > 0 && phase == 8'd0;

  // update reads: r, x and the exponent word in cycle 0 of a site, Dr in cycle 6
  assign update_read = (state == TURN && update_go)
                     || (state == UPDATE && update_site < 9'd255 && update_cycle == 5'(UPDATE_CYCLES - 1));
  assign dr_read_update = state == UPDATE && update_site < 9'd256 && update_cycle == 5'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_read_q <= 1'b0;
      neighbour_read_q <= 1'b0;
      centre_read_q <= 1'b0;
      r_read_update_q <= 1'b0;
      x_read_update_q <= 1'b0;
      dr_read_update_q <= 1'b0;
    end else begin
      exp_read_q <= exp_read || sweep_read;
      neighbour_read_q <= neighbour_read;
      centre_read_q <= centre_read;
      r_read_update_q <= update_read;
      x_read_update_q <= update_read && !first_iteration;
      dr_read_update_q <= dr_read_update;
    end
    exp_read_addr_q <= sweep_read ? phase : exp_read_addr;
    link_mu_q <= read_direction[2:1];
    neighbour_addr_q <= neighbour_addr;
    link_read_addr_q <= link_read_addr;
    centre_addr_q <= previous_site;
    update_addr_q <= (state == UPDATE) ? 8'(update_site + 9'(update_read)) : 8'd0;
  end

  // each read register loads in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_load <= 1'b0;
      neighbour_load <= 1'b0;
      neighbour_from_dr <= 1'b0;
      centre_load <= 1'b0;
      x_load <= 1'b0;
    end else begin
      link_load <= neighbour_read_q;
      neighbour_load <= neighbour_read_q || r_read_update_q || dr_read_update_q;
      neighbour_from_dr <= dr_read_update_q;
      centre_load <= centre_read_q || r_read_update_q;
      x_load <= x_read_update_q;
    end
    link_mu <= link_mu_q;
  end

  // macro controls
  always_comb begin
    link_ce = port_link_we;
    link_we = port_link_we;
    link_addr = port_link_site;
    link_addr0 = port_link_shared ? port_link_site + 8'd1 : port_link_site;
    if (neighbour_read_q) begin
      link_ce = link_ce | (9'b000000111 << (2 * link_mu_q));
      link_addr = link_read_addr_q;
      link_addr0 = link_read_addr_q;
    end

    r_ce = port_r_ce;
    r_we = port_r_we;
    r_addr = port_site;
    if (neighbour_read_q) begin
      r_ce = 3'b111;
      r_addr = neighbour_addr_q;
    end
    if (centre_read_q) begin
      r_ce = 3'b111;
      r_addr = centre_addr_q;
    end
    if (r_read_update_q) begin
      r_ce = 3'b111;
      r_addr = update_addr_q;
    end
    if (word_kind == JOB_R && word_write != 3'b000) begin
      r_ce = word_write;
      r_we = word_write;
      r_addr = word_site;
    end

    x_ce = port_x_ce;
    x_we = 3'b000;
    x_addr = port_site;
    if (x_read_update_q) begin
      x_ce = 3'b111;
      x_addr = update_addr_q;
    end
    if (word_kind == JOB_X && word_write != 3'b000) begin
      x_ce = word_write;
      x_we = word_write;
      x_addr = word_site;
    end

    dr_ce = 3'b000;
    dr_we = 3'b000;
    dr_addr = update_addr_q;
    if (dr_read_update_q) begin
      dr_ce = 3'b111;
    end
    if (word_kind == JOB_DR && word_write != 3'b000) begin
      dr_ce = word_write;
      dr_we = word_write;
      dr_addr = word_site;
    end

    exp_ce = port_exp_ce;
    exp_we = port_exp_we;
    exp_addr = port_exp_site;
    if (exp_read_q) begin
      exp_ce = 1'b1;
      exp_we = 1'b0;
      exp_addr = exp_read_addr_q;
    end
    if (r_read_update_q) begin
      exp_ce = 1'b1;
      exp_we = 1'b0;
      exp_addr = update_addr_q;
    end
    if (exp_write) begin
      exp_ce = 1'b1;
      exp_we = 1'b1;
      exp_addr = exp_site;
    end
  end

  // the schedule never puts two accesses on one macro in a cycle
  logic r_write;
  logic x_write;
  logic dr_write;

  assign r_write = word_kind == JOB_R && word_write != 3'b000;
  assign x_write = word_kind == JOB_X && word_write != 3'b000;
  assign dr_write = word_kind == JOB_DR && word_write != 3'b000;

  // the checks start in the cycle after the first reset edge, because the engine reset
  // arrives some cycles after the pin reset and the state before it is random or unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) reset_seen && rst_n |->
    3'(neighbour_read_q) + 3'(centre_read_q) + 3'(r_read_update_q) + 3'(r_write) + 3'(port_r_ce != 3'b000) <= 3'd1);
  assert property (@(posedge clk) reset_seen && rst_n |->
    2'(x_read_update_q) + 2'(x_write) + 2'(port_x_ce != 3'b000) <= 2'd1);
  assert property (@(posedge clk) reset_seen && rst_n |->
    !(dr_read_update_q && dr_write));
  assert property (@(posedge clk) reset_seen && rst_n |->
    3'(exp_read_q) + 3'(r_read_update_q) + 3'(exp_write) + 3'(port_exp_ce) <= 3'd1);
  assert property (@(posedge clk) reset_seen && rst_n |->
    !(neighbour_read_q && port_link_we != 9'd0));
  assert property (@(posedge clk) reset_seen && rst_n |->
    !solving || (port_link_we == 9'd0 && port_r_ce == 3'b000 && port_x_ce == 3'b000 && !port_exp_ce));

  // lane commands
  assign direction_masked = masked(site, direction);
  assign direction_shift = shift_count(10'(current_reference) - 10'(signed'(current_neighbour_e[direction])));

  always_comb begin
    lane_valid = lanes_on;
    lane_update = 1'b0;
    lane_mu = direction[2:1];
    lane_backward = direction[0];
    lane_row = row;
    lane_column = column;
    lane_group = '0;
    if (state == UPDATE && update_site < 9'd256) begin
      if (update_cycle >= 5'd2 && update_cycle < 5'd8) begin
        lane_valid = 1'b1;
        lane_update = 1'b1;
        lane_group = 4'(update_cycle - 5'd2);
      end
      if (update_cycle >= 5'd8 && update_cycle < 5'd14) begin
        lane_valid = 1'b1;
        lane_update = 1'b1;
        lane_group = 4'(update_cycle - 5'd8);
      end
    end
  end

  // a row leaves lane l three plus l cycles after its last column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_end_valid <= '0;
    end else begin
      row_end_valid <= {row_end_valid[4:0], lanes_on && column == 2'd2};
    end
    row_end_row <= {row_end_row[4:0], row};
    row_end_mu <= {row_end_mu[4:0], direction[2:1]};
    row_end_backward <= {row_end_backward[4:0], direction[0]};
    row_end_masked <= {row_end_masked[4:0], direction_masked};
    row_end_shift <= {row_end_shift[4:0], direction_shift};
  end

  always_comb begin
    int tap;
    logic [2:0] lane_row_index;
    row_valid = 1'b0;
    row_lane = '0;
    tap = 2;
    for (int l = 0; l < LANES; l++) begin
      if (row_end_valid[2 + l]) begin
        row_valid = 1'b1;
        row_lane = 2'(l);
        tap = 2 + l;
      end
    end
    lane_row_index = 3'(row_lane * ROWS_PER_LANE) + 3'(row_end_row[tap]);
    row_spin = lane_row_index >= 3'd3;
    row_colour = 2'(lane_row_index % 3'd3);
    row_mu = row_end_mu[tap];
    row_backward = row_end_backward[tap];
    row_masked = row_end_masked[tap];
    row_shift = row_end_shift[tap];
  end

  // update sums enter the accumulator three cycles after their operands
  always_comb begin
    sum_valid = 1'b0;
    sum_entry = '0;
    phase_r = 1'b0;
    if (state == UPDATE && update_site < 9'd256) begin
      if (update_cycle >= 5'd5 && update_cycle < 5'd11) begin
        sum_valid = 1'b1;
        sum_entry = 3'(update_cycle - 5'd5);
      end
      if (update_cycle >= 5'd11 && update_cycle < 5'd17) begin
        sum_valid = 1'b1;
        sum_entry = 3'(update_cycle - 5'd11);
        phase_r = 1'b1;
      end
    end
  end

  // transfers and rescaling jobs
  logic dr_transfer;
  logic x_transfer;
  logic r_transfer;

  assign dr_transfer = state == DR_PASS && window >= 0 && phase == 8'(LANES + 2);
  assign x_transfer = state == UPDATE && update_site < 9'd256 && update_cycle == 5'd11;
  assign r_transfer = state == UPDATE && update_site > 9'd0 && update_cycle == 5'd2;
  assign transfer = dr_transfer || x_transfer || r_transfer;

  always_comb begin
    job_load = (dr_transfer && window > 0) || x_transfer || r_transfer;
    job_kind = JOB_DR;
    job_base = 10'(rescale_reference);
    job_centre_shift = shift_count(10'(rescale_reference) - 10'(signed'(rescale_centre_e)));
    job_site = previous_site;
    job_keep = {rescale_x_e, rescale_centre_e};
    job_last = window == 10'sd256;
    if (x_transfer) begin
      job_kind = JOB_X;
      job_base = base_x;
      job_site = 8'(update_site);
      job_last = 1'b0;
    end
    if (r_transfer) begin
      job_kind = JOB_R;
      job_base = base_r;
      job_site = 8'(update_site - 9'd1);
      job_keep = {e_d_byte, 8'd0};
      job_last = 1'b0;
    end
  end

  assign reference_reset = state == SWEEP && phase == 8'd0
                         || state == UPDATE && update_site == 9'd0 && update_cycle == 5'd0;
  assign reference_sweep = sweep_line[2];
  assign site_load = state == UPDATE && update_site < 9'd256 && update_cycle == 5'd2;

endmodule
