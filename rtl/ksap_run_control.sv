module ksap_run_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_load,
  input  logic        issue_unload,
  input  logic        issue_run,
  input  logic [7:0]  issue_mask,
  input  logic [8:0]  issue_count,
  input  logic [7:0]  engine_ready,
  input  logic [7:0]  engine_done,
  input  logic        chain_beat,
  input  logic        credit_available,
  input  logic        colour,
  input  logic [7:0]  run_engines,
  input  logic [3:0]  iterations,
  input  logic [15:0] kappa,
  output logic [7:0]  engine_free,
  output logic        engines_up,
  output logic        unload_idle,
  output logic        run_idle,
  output logic [7:0]  busy,
  output logic [7:0]  grant,
  output logic [7:0]  credit,
  output logic        credit_take,
  output logic [7:0]  start,
  output logic [3:0]  cfg_iterations,
  output logic [15:0] cfg_kappa,
  output logic        run_active,
  output logic        run_complete,
  output logic [7:0]  run_started,
  output logic        run_colour,
  output logic [7:0]  zero_norm_write
);

  logic [7:0] seen_ready;
  logic [7:0] issued;
  logic [7:0] finished;
  logic       unload_active;
  logic [9:0] credits_left;
  logic [9:0] beats_left;
  logic       unload_done;
  logic       unload_finish;
  logic [7:0] run_pending;

  // engines leave reset at their own pace
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_ready <= 8'd0;
    end else begin
      seen_ready <= seen_ready | engine_ready;
    end
  end

  assign engines_up = seen_ready == 8'hff;

  // busy bits, set at issue and cleared only by the completion of that
  // command, so a done pulse from an earlier command can't free an engine
  assign start = issue_run ? run_engines : 8'd0;
  assign issued = ((issue_load || issue_unload) ? issue_mask : 8'd0) | start;
  assign finished = (engine_done & ~grant) | (unload_finish ? grant : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 8'd0;
    end else begin
      busy <= (busy & ~finished) | issued;
    end
  end

  assign engine_free = ~busy & engine_ready;

  // an unload gets exactly 2 x COUNT credits and ends when its engine is done
  // and its last beat is in the fifo
  assign credit_take = unload_active && credits_left != 10'd0 && credit_available;
  assign credit = credit_take ? grant : 8'd0;
  assign unload_finish = unload_active && beats_left == 10'd0 && (unload_done || (engine_done & grant) != 8'd0);
  assign unload_idle = !unload_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_active <= 1'b0;
      grant <= 8'd0;
      credits_left <= 10'd0;
      beats_left <= 10'd0;
      unload_done <= 1'b0;
    end else begin
      if (issue_unload) begin
        unload_active <= 1'b1;
        grant <= issue_mask;
        credits_left <= {issue_count, 1'b0};
        beats_left <= {issue_count, 1'b0};
        unload_done <= 1'b0;
      end
      if (credit_take) begin
        credits_left <= credits_left - 10'd1;
      end
      if (chain_beat) begin
        beats_left <= beats_left - 10'd1;
      end
      if ((engine_done & grant) != 8'd0) begin
        unload_done <= 1'b1;
      end
      if (unload_finish) begin
        unload_active <= 1'b0;
        grant <= 8'd0;
      end
    end
  end

  // the started set, iterations and kappa are held until the run completes
  assign run_idle = !run_active;
  assign run_complete = run_active && run_pending == 8'd0;
  assign zero_norm_write = engine_done & run_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_pending <= 8'd0;
      run_started <= 8'd0;
      run_colour <= 1'b0;
      cfg_iterations <= 4'd1;
      cfg_kappa <= 16'd0;
    end else begin
      if (issue_run) begin
        run_active <= 1'b1;
        run_pending <= run_engines;
        run_started <= run_engines;
        run_colour <= colour;
        cfg_iterations <= iterations;
        cfg_kappa <= kappa;
      end else begin
        run_pending <= run_pending & ~engine_done;
      end
      if (run_complete) begin
        run_active <= 1'b0;
      end
    end
  end

endmodule
