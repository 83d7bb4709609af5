module ksap_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic       core_rst_n;
  logic       apb_rst_n;
  logic       stream_rst_n;
  logic       broadcast_rst_n;
  logic       chain_rst_n;
  logic       fifo_rst_n;
  logic       control_rst_n;
  logic       regs_rst_n;
  logic       core_in_reset;
  logic [7:0] engine_rst_n;

  logic               stream_ready;
  logic               stream_idle;
  logic [255:0]       beat_data;
  logic [7:0]         beat_valid;
  logic               issue_load;
  logic               issue_unload;
  logic               issue_run;
  logic [7:0]         issue_mask;
  logic [8:0]         issue_count;
  logic [3:0]         error_set;
  logic               broadcast_idle;
  logic [3:0][255:0]  column_data;
  logic [7:0]         engine_ld_valid;
  logic [7:0]         engine_ld_ready;
  logic [7:0]         engine_res_valid;
  logic [7:0]         engine_res_ready;
  logic [7:0][255:0]  engine_res_data;
  logic [7:0]         engine_start;
  logic [7:0]         engine_done;
  logic [7:0]         engine_zero_norm;
  logic [3:0]         cfg_iterations;
  logic [15:0]        cfg_kappa;

  logic         chain_beat;
  logic [255:0] chain_data;
  logic [7:0]   ready;
  logic [7:0]   done;
  logic [7:0]   zero_norm;
  logic         fifo_valid;
  logic         credit_take;
  logic         credit_available;

  logic [7:0]  engine_free;
  logic        engines_up;
  logic        unload_idle;
  logic        run_idle;
  logic [7:0]  run_engines;
  logic [7:0]  busy;
  logic [7:0]  grant;
  logic [7:0]  credit;
  logic [7:0]  start;
  logic        run_active;
  logic        run_complete;
  logic [7:0]  run_started;
  logic        run_colour;
  logic [7:0]  zero_norm_write;

  logic        colour;
  logic [3:0]  iterations;
  logic [15:0] kappa;
  logic        irq_level;

  logic        request;
  logic [9:0]  address;
  logic        write;
  logic [15:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        error;

  // resets
  ksap_reset_sync u_core_reset (
    .clk(clk),
    .pin_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  ksap_reset_tree u_reset_tree (
    .clk(clk),
    .rst_n(core_rst_n),
    .stream_rst_n(stream_rst_n),
    .broadcast_rst_n(broadcast_rst_n),
    .chain_rst_n(chain_rst_n),
    .fifo_rst_n(fifo_rst_n),
    .control_rst_n(control_rst_n),
    .regs_rst_n(regs_rst_n),
    .core_in_reset(core_in_reset),
    .engine_rst_n(engine_rst_n)
  );

  ksap_reset_sync u_apb_reset (
    .clk(pclk),
    .pin_rst_n(presetn),
    .test_mode(test_mode),
    .rst_n(apb_rst_n)
  );

  // load stream
  ksap_stream_in u_stream_in (
    .clk(clk),
    .rst_n(stream_rst_n),
    .scan_en(scan_en),
    .accept(engines_up),
    .ld_valid(ld_valid),
    .ld_ready(stream_ready),
    .ld_data(ld_data),
    .engine_free(engine_free),
    .unload_idle(unload_idle),
    .run_idle(run_idle),
    .run_engines(run_engines),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .issue_load(issue_load),
    .issue_unload(issue_unload),
    .issue_run(issue_run),
    .issue_mask(issue_mask),
    .issue_count(issue_count),
    .error_set(error_set),
    .idle(stream_idle)
  );

  // the synchronizer output closes both streams two edges after the pin reset
  assign ld_ready = stream_ready && core_rst_n;

  ksap_broadcast u_broadcast (
    .clk(clk),
    .rst_n(broadcast_rst_n),
    .scan_en(scan_en),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .credit(credit),
    .start(start),
    .column_data(column_data),
    .engine_valid(engine_ld_valid),
    .engine_credit(engine_res_ready),
    .engine_start(engine_start),
    .idle(broadcast_idle)
  );

  // engines
  ksap_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .ld_valid(engine_ld_valid[0]),
    .ld_ready(engine_ld_ready[0]),
    .ld_data(column_data[0]),
    .res_valid(engine_res_valid[0]),
    .res_ready(engine_res_ready[0]),
    .res_data(engine_res_data[0]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[0]),
    .sts_busy(),
    .sts_done(engine_done[0]),
    .sts_zero_norm(engine_zero_norm[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  ksap_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .ld_valid(engine_ld_valid[1]),
    .ld_ready(engine_ld_ready[1]),
    .ld_data(column_data[1]),
    .res_valid(engine_res_valid[1]),
    .res_ready(engine_res_ready[1]),
    .res_data(engine_res_data[1]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[1]),
    .sts_busy(),
    .sts_done(engine_done[1]),
    .sts_zero_norm(engine_zero_norm[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  ksap_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .ld_valid(engine_ld_valid[2]),
    .ld_ready(engine_ld_ready[2]),
    .ld_data(column_data[2]),
    .res_valid(engine_res_valid[2]),
    .res_ready(engine_res_ready[2]),
    .res_data(engine_res_data[2]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[2]),
    .sts_busy(),
    .sts_done(engine_done[2]),
    .sts_zero_norm(engine_zero_norm[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  ksap_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .ld_valid(engine_ld_valid[3]),
    .ld_ready(engine_ld_ready[3]),
    .ld_data(column_data[3]),
    .res_valid(engine_res_valid[3]),
    .res_ready(engine_res_ready[3]),
    .res_data(engine_res_data[3]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[3]),
    .sts_busy(),
    .sts_done(engine_done[3]),
    .sts_zero_norm(engine_zero_norm[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  ksap_engine u_engine4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .ld_valid(engine_ld_valid[4]),
    .ld_ready(engine_ld_ready[4]),
    .ld_data(column_data[0]),
    .res_valid(engine_res_valid[4]),
    .res_ready(engine_res_ready[4]),
    .res_data(engine_res_data[4]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[4]),
    .sts_busy(),
    .sts_done(engine_done[4]),
    .sts_zero_norm(engine_zero_norm[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  ksap_engine u_engine5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .ld_valid(engine_ld_valid[5]),
    .ld_ready(engine_ld_ready[5]),
    .ld_data(column_data[1]),
    .res_valid(engine_res_valid[5]),
    .res_ready(engine_res_ready[5]),
    .res_data(engine_res_data[5]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[5]),
    .sts_busy(),
    .sts_done(engine_done[5]),
    .sts_zero_norm(engine_zero_norm[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  ksap_engine u_engine6 (
    .clk(clk),
    .rst_n(engine_rst_n[6]),
    .ld_valid(engine_ld_valid[6]),
    .ld_ready(engine_ld_ready[6]),
    .ld_data(column_data[2]),
    .res_valid(engine_res_valid[6]),
    .res_ready(engine_res_ready[6]),
    .res_data(engine_res_data[6]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[6]),
    .sts_busy(),
    .sts_done(engine_done[6]),
    .sts_zero_norm(engine_zero_norm[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  ksap_engine u_engine7 (
    .clk(clk),
    .rst_n(engine_rst_n[7]),
    .ld_valid(engine_ld_valid[7]),
    .ld_ready(engine_ld_ready[7]),
    .ld_data(column_data[3]),
    .res_valid(engine_res_valid[7]),
    .res_ready(engine_res_ready[7]),
    .res_data(engine_res_data[7]),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(engine_start[7]),
    .sts_busy(),
    .sts_done(engine_done[7]),
    .sts_zero_norm(engine_zero_norm[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );
  // result stream
  ksap_result_chain u_result_chain (
    .clk(clk),
    .rst_n(chain_rst_n),
    .scan_en(scan_en),
    .grant(grant),
    .engine_valid(engine_res_valid),
    .engine_data(engine_res_data),
    .engine_ready(engine_ld_ready),
    .engine_done(engine_done),
    .engine_zero_norm(engine_zero_norm),
    .beat_valid(chain_beat),
    .beat_data(chain_data),
    .ready(ready),
    .done(done),
    .zero_norm(zero_norm)
  );

  ksap_result_fifo u_result_fifo (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .scan_en(scan_en),
    .write_valid(chain_beat),
    .write_data(chain_data),
    .res_valid(fifo_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .credit_take(credit_take),
    .credit_available(credit_available)
  );

  assign res_valid = fifo_valid && core_rst_n;

  // commands
  ksap_run_control u_run_control (
    .clk(clk),
    .rst_n(control_rst_n),
    .issue_load(issue_load),
    .issue_unload(issue_unload),
    .issue_run(issue_run),
    .issue_mask(issue_mask),
    .issue_count(issue_count),
    .engine_ready(ready),
    .engine_done(done),
    .chain_beat(chain_beat),
    .credit_available(credit_available),
    .colour(colour),
    .run_engines(run_engines),
    .iterations(iterations),
    .kappa(kappa),
    .engine_free(engine_free),
    .engines_up(engines_up),
    .unload_idle(unload_idle),
    .run_idle(run_idle),
    .busy(busy),
    .grant(grant),
    .credit(credit),
    .credit_take(credit_take),
    .start(start),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .run_active(run_active),
    .run_complete(run_complete),
    .run_started(run_started),
    .run_colour(run_colour),
    .zero_norm_write(zero_norm_write)
  );

  // registers
  ksap_apb_regs u_apb_regs (
    .clk(clk),
    .rst_n(regs_rst_n),
    .request(request),
    .address(address),
    .write(write),
    .write_data(write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .error(error),
    .error_set(error_set),
    .busy(busy),
    .load_idle(stream_idle && broadcast_idle),
    .issue_run(issue_run),
    .run_active(run_active),
    .run_complete(run_complete),
    .run_started(run_started),
    .run_colour(run_colour),
    .zero_norm_write(zero_norm_write),
    .zero_norm_value(zero_norm),
    .colour(colour),
    .run_engines(run_engines),
    .iterations(iterations),
    .kappa(kappa),
    .irq_level(irq_level)
  );

  ksap_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .request(request),
    .address(address),
    .write(write),
    .write_data(write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .error(error),
    .core_in_reset(core_in_reset)
  );

  ksap_sync u_irq_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(irq_level),
    .q(irq)
  );

  // chains 16 and 17 are stitched through the top in the layout
  assign scan_out[17:16] = 2'b00;

endmodule
