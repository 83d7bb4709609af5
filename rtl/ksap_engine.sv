module ksap_engine
  import ksap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic [3:0]   cfg_iterations,
  input  logic [15:0]  cfg_kappa,
  input  logic         cmd_start,
  output logic         sts_busy,
  output logic         sts_done,
  output logic         sts_zero_norm,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic core_clk;
  logic core_rst_n;
  logic core_enable;

  // memories
  logic [8:0]        link_ce;
  logic [8:0]        link_we;
  logic [7:0]        link_addr;
  logic [7:0]        link_addr0;
  logic [8:0][127:0] link_wd;
  logic [8:0][127:0] link_rd;
  logic [2:0]        r_ce;
  logic [2:0]        r_we;
  logic [7:0]        r_addr;
  logic [2:0][127:0] r_wd;
  logic [2:0][127:0] r_rd;
  logic [2:0]        x_ce;
  logic [2:0]        x_we;
  logic [7:0]        x_addr;
  logic [2:0][127:0] x_wd;
  logic [2:0][127:0] x_rd;
  logic [2:0]        dr_ce;
  logic [2:0]        dr_we;
  logic [7:0]        dr_addr;
  logic [2:0][127:0] dr_wd;
  logic [2:0][127:0] dr_rd;
  logic              exp_ce;
  logic              exp_we;
  logic [7:0]        exp_addr;
  logic [31:0]       exp_wd;
  logic [31:0]       exp_rd;

  // port
  logic               solve_start;
  logic [3:0]         iterations;
  logic signed [15:0] kappa;
  logic               solving;
  logic               solve_done;
  logic [255:0]       load_data;
  logic [8:0]         port_link_we;
  logic [7:0]         port_link_site;
  logic               port_link_shared;
  logic               port_link_swap;
  logic [2:0]         port_r_ce;
  logic [2:0]         port_r_we;
  logic [2:0]         port_x_ce;
  logic [7:0]         port_site;
  logic               port_exp_ce;
  logic               port_exp_we;
  logic [7:0]         port_exp_site;
  logic [31:0]        port_exp_wd;

  // read registers
  logic         link_load;
  logic [1:0]   link_mu;
  logic         neighbour_load;
  logic         neighbour_from_dr;
  logic         centre_load;
  logic         x_load;
  logic         exp_load;
  logic [287:0] link_q;
  logic [383:0] neighbour_q;
  logic [383:0] centre_q;
  logic [383:0] x_q;
  logic [31:0]  exp_q;

  // lanes and accumulator
  logic                   lane_valid;
  logic                   lane_update;
  logic [1:0]             lane_mu;
  logic                   lane_backward;
  logic [2:0]             lane_row;
  logic [1:0]             lane_column;
  logic [3:0]             lane_group;
  logic [LANES-1:0][35:0] row_re;
  logic [LANES-1:0][35:0] row_im;
  logic signed [35:0]     high_re;
  logic signed [35:0]     high_im;
  logic signed [35:0]     product_re;
  logic signed [35:0]     product_im;
  logic                   row_valid;
  logic [1:0]             row_lane;
  logic                   row_spin;
  logic [1:0]             row_colour;
  logic [1:0]             row_mu;
  logic                   row_backward;
  logic                   row_masked;
  logic [5:0]             row_shift;
  logic                   sum_valid;
  logic [2:0]             sum_entry;
  logic                   phase_r;
  logic                   transfer;
  logic [11:0][1:0][39:0] front_next;
  logic signed [15:0]     m_low_re;
  logic signed [15:0]     m_low_im;
  logic signed [15:0]     m_high_re;
  logic signed [15:0]     m_high_im;
  logic                   sum_shift_m;
  logic [5:0]             sum_shift;
  logic                   sum_subtract;

  // rescaling
  logic                   job_load;
  logic [1:0]             job_kind;
  logic signed [9:0]      job_base;
  logic [5:0]             job_centre_shift;
  logic [7:0]             job_site;
  logic [15:0]            job_keep;
  logic                   job_last;
  logic [383:0]           out_word;
  logic [2:0]             word_write;
  logic [1:0]             word_kind;
  logic [7:0]             word_site;
  logic                   exp_write;
  logic [1:0]             exp_kind;
  logic [7:0]             exp_site;
  logic [31:0]            exp_word;
  logic                   dot_start;
  logic signed [7:0]      dot_e_d;
  logic signed [7:0]      dot_e_r;
  logic                   dot_valid;
  logic                   dot_last;
  logic signed [15:0]     dot_d_re;
  logic signed [15:0]     dot_d_im;
  logic signed [15:0]     dot_c_re;
  logic signed [15:0]     dot_c_im;

  // dot products, reciprocal, update
  logic                   dot_clear;
  logic signed [47:0]     sum_c_re;
  logic signed [47:0]     sum_c_im;
  logic signed [47:0]     sum_n;
  logic                   sums_valid;
  logic                   reference_reset;
  logic                   reference_sweep;
  logic                   site_load;
  logic                   first_iteration;
  logic signed [9:0]      base_x;
  logic signed [9:0]      base_r;
  logic [7:0]             e_d_byte;
  logic                   update_go;
  logic signed [15:0]     alpha_re;
  logic signed [15:0]     alpha_im;
  logic signed [7:0]      alpha_e;
  logic                   alpha_zero;
  logic                   zero_norm;

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

  ksap_engine_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .cfg_iterations(cfg_iterations),
    .cfg_kappa(cfg_kappa),
    .cmd_start(cmd_start),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_zero_norm(sts_zero_norm),
    .core_rst_n(core_rst_n),
    .core_enable(core_enable),
    .solve_start(solve_start),
    .iterations(iterations),
    .kappa(kappa),
    .solve_done(solve_done),
    .zero_norm(zero_norm),
    .load_data(load_data),
    .link_we(port_link_we),
    .link_site(port_link_site),
    .link_shared(port_link_shared),
    .link_swap(port_link_swap),
    .r_ce(port_r_ce),
    .r_we(port_r_we),
    .x_ce(port_x_ce),
    .site_addr(port_site),
    .exp_ce(port_exp_ce),
    .exp_we(port_exp_we),
    .exp_site(port_exp_site),
    .exp_wd(port_exp_wd),
    .r_rd(r_rd),
    .x_rd(x_rd),
    .exp_rd(exp_rd),
    .exp_q(exp_q)
  );

  ksap_clock_gate u_root_gate (
    .clk(clk),
    .enable(core_enable),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  ksap_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .solve_start(solve_start),
    .iterations(iterations),
    .solving(solving),
    .solve_done(solve_done),
    .update_go(update_go),
    .port_link_we(port_link_we),
    .port_link_site(port_link_site),
    .port_link_shared(port_link_shared),
    .port_r_ce(port_r_ce),
    .port_r_we(port_r_we),
    .port_x_ce(port_x_ce),
    .port_site(port_site),
    .port_exp_ce(port_exp_ce),
    .port_exp_we(port_exp_we),
    .port_exp_site(port_exp_site),
    .word_write(word_write),
    .word_kind(word_kind),
    .word_site(word_site),
    .exp_write(exp_write),
    .exp_site(exp_site),
    .link_ce(link_ce),
    .link_we(link_we),
    .link_addr(link_addr),
    .link_addr0(link_addr0),
    .r_ce(r_ce),
    .r_we(r_we),
    .r_addr(r_addr),
    .x_ce(x_ce),
    .x_we(x_we),
    .x_addr(x_addr),
    .dr_ce(dr_ce),
    .dr_we(dr_we),
    .dr_addr(dr_addr),
    .exp_ce(exp_ce),
    .exp_we(exp_we),
    .exp_addr(exp_addr),
    .link_load(link_load),
    .link_mu(link_mu),
    .neighbour_load(neighbour_load),
    .neighbour_from_dr(neighbour_from_dr),
    .centre_load(centre_load),
    .x_load(x_load),
    .exp_load(exp_load),
    .exp_q(exp_q),
    .lane_valid(lane_valid),
    .lane_update(lane_update),
    .lane_mu(lane_mu),
    .lane_backward(lane_backward),
    .lane_row(lane_row),
    .lane_column(lane_column),
    .lane_group(lane_group),
    .row_valid(row_valid),
    .row_lane(row_lane),
    .row_spin(row_spin),
    .row_colour(row_colour),
    .row_mu(row_mu),
    .row_backward(row_backward),
    .row_masked(row_masked),
    .row_shift(row_shift),
    .sum_valid(sum_valid),
    .sum_entry(sum_entry),
    .phase_r(phase_r),
    .transfer(transfer),
    .job_load(job_load),
    .job_kind(job_kind),
    .job_base(job_base),
    .job_centre_shift(job_centre_shift),
    .job_site(job_site),
    .job_keep(job_keep),
    .job_last(job_last),
    .base_x(base_x),
    .base_r(base_r),
    .e_d_byte(e_d_byte),
    .dot_clear(dot_clear),
    .reference_reset(reference_reset),
    .reference_sweep(reference_sweep),
    .site_load(site_load),
    .first_iteration(first_iteration)
  );

  ksap_read_registers u_read_registers (
    .clk(core_clk),
    .link_rd(link_rd),
    .r_rd(r_rd),
    .x_rd(x_rd),
    .dr_rd(dr_rd),
    .exp_rd(exp_rd),
    .link_load(link_load),
    .link_mu(link_mu),
    .neighbour_load(neighbour_load),
    .neighbour_from_dr(neighbour_from_dr),
    .centre_load(centre_load),
    .x_load(x_load),
    .exp_load(exp_load),
    .link_q(link_q),
    .neighbour_q(neighbour_q),
    .centre_q(centre_q),
    .x_q(x_q),
    .exp_q(exp_q)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ksap_lane #(
      .INDEX(l)
    ) u_lane (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .link(link_q),
      .spinor(neighbour_q),
      .alpha_re(alpha_re),
      .alpha_im(alpha_im),
      .valid(lane_valid && (!lane_update || l < 2)),
      .update(lane_update),
      .mu(lane_mu),
      .backward(lane_backward),
      .row(lane_row),
      .column(lane_column),
      .value(lane_group + 4'(6 * l)),
      .row_re(row_re[l]),
      .row_im(row_im[l])
    );
  end

  // the update's values 6 to 11 take lane 1, or with one lane the dot-product multipliers
  assign high_re = (LANES > 1) ? signed'(row_re[LANES > 1 ? 1 : 0]) : product_re;
  assign high_im = (LANES > 1) ? signed'(row_im[LANES > 1 ? 1 : 0]) : product_im;

  ksap_site_accumulator u_accumulator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .row_re(row_re),
    .row_im(row_im),
    .high_re(high_re),
    .high_im(high_im),
    .row_valid(row_valid),
    .row_lane(row_lane),
    .row_spin(row_spin),
    .row_colour(row_colour),
    .row_mu(row_mu),
    .row_backward(row_backward),
    .row_masked(row_masked),
    .row_shift(row_shift),
    .sum_low_valid(sum_valid),
    .sum_high_valid(sum_valid),
    .sum_entry(sum_entry),
    .m_low_re(m_low_re),
    .m_low_im(m_low_im),
    .m_high_re(m_high_re),
    .m_high_im(m_high_im),
    .sum_shift_m(sum_shift_m),
    .sum_shift(sum_shift),
    .sum_subtract(sum_subtract),
    .transfer(transfer),
    .front_next(front_next)
  );

  ksap_rescale u_rescale (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .load(job_load),
    .front_next(front_next),
    .job_kind(job_kind),
    .job_base(job_base),
    .job_centre_shift(job_centre_shift),
    .job_site(job_site),
    .job_keep(job_keep),
    .job_last(job_last),
    .kappa(kappa),
    .centre(centre_q),
    .out_word(out_word),
    .word_write(word_write),
    .word_kind(word_kind),
    .word_site(word_site),
    .exp_write(exp_write),
    .exp_kind(exp_kind),
    .exp_site(exp_site),
    .exp_word(exp_word),
    .dot_start(dot_start),
    .dot_e_d(dot_e_d),
    .dot_e_r(dot_e_r),
    .dot_valid(dot_valid),
    .dot_last(dot_last),
    .dot_d_re(dot_d_re),
    .dot_d_im(dot_d_im),
    .dot_c_re(dot_c_re),
    .dot_c_im(dot_c_im)
  );

  ksap_dot_update u_dot_update (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .dot_clear(dot_clear),
    .dot_start(dot_start),
    .dot_e_d(dot_e_d),
    .dot_e_r(dot_e_r),
    .dot_valid(dot_valid),
    .dot_last(dot_last),
    .dot_d_re(dot_d_re),
    .dot_d_im(dot_d_im),
    .dot_c_re(dot_c_re),
    .dot_c_im(dot_c_im),
    .sum_c_re(sum_c_re),
    .sum_c_im(sum_c_im),
    .sum_n(sum_n),
    .sums_valid(sums_valid),
    .product_valid(LANES == 1 && lane_valid && lane_update),
    .product_group(lane_group[2:0]),
    .neighbour_spinor(neighbour_q),
    .alpha_re(alpha_re),
    .alpha_im(alpha_im),
    .product_re(product_re),
    .product_im(product_im),
    .reference_reset(reference_reset),
    .reference_raise(reference_sweep || (exp_write && exp_kind == JOB_R)),
    .reference_value(reference_sweep ? signed'(exp_q[7:0]) : signed'(exp_word[7:0])),
    .site_load(site_load),
    .exp_read(exp_q),
    .first_iteration(first_iteration),
    .alpha_e(alpha_e),
    .alpha_zero(alpha_zero),
    .x_spinor(x_q),
    .r_spinor(centre_q),
    .phase_r(phase_r),
    .entry(sum_entry),
    .m_low_re(m_low_re),
    .m_low_im(m_low_im),
    .m_high_re(m_high_re),
    .m_high_im(m_high_im),
    .sum_shift_m(sum_shift_m),
    .sum_shift(sum_shift),
    .sum_subtract(sum_subtract),
    .base_x(base_x),
    .base_r(base_r),
    .e_d_byte(e_d_byte)
  );

  ksap_reciprocal u_reciprocal (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(sums_valid),
    .sum_c_re(sum_c_re),
    .sum_c_im(sum_c_im),
    .sum_n(sum_n),
    .update_go(update_go),
    .alpha_re(alpha_re),
    .alpha_im(alpha_im),
    .alpha_e(alpha_e),
    .alpha_zero(alpha_zero),
    .zero_norm(zero_norm)
  );

  // write data: links from the load beat, spinors from the rescaling unit or the load beat
  always_comb begin
    logic [1:0][127:0] slots;
    slots[0] = port_link_swap ? load_data[255:128] : load_data[127:0];
    slots[1] = port_link_swap ? load_data[127:0] : load_data[255:128];
    link_wd[0] = port_link_shared ? slots[1] : slots[0];
    for (int k = 1; k < 9; k++) begin
      link_wd[k] = slots[k % 2];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      r_wd[k] = solving ? out_word[128 * k +: 128] : load_data[128 * (k % 2) +: 128];
      x_wd[k] = out_word[128 * k +: 128];
      dr_wd[k] = out_word[128 * k +: 128];
    end
  end

  assign exp_wd = exp_write ? exp_word : port_exp_wd;

  ksap_sram_256x128 u_link0 (
    .clk(core_clk),
    .ce_in(link_ce[0]),
    .we_in(link_we[0]),
    .addr_in(link_addr0),
    .wd_in(link_wd[0]),
    .rd_out(link_rd[0])
  );

  ksap_sram_256x128 u_link1 (
    .clk(core_clk),
    .ce_in(link_ce[1]),
    .we_in(link_we[1]),
    .addr_in(link_addr),
    .wd_in(link_wd[1]),
    .rd_out(link_rd[1])
  );

  ksap_sram_256x128 u_link2 (
    .clk(core_clk),
    .ce_in(link_ce[2]),
    .we_in(link_we[2]),
    .addr_in(link_addr),
    .wd_in(link_wd[2]),
    .rd_out(link_rd[2])
  );

  ksap_sram_256x128 u_link3 (
    .clk(core_clk),
    .ce_in(link_ce[3]),
    .we_in(link_we[3]),
    .addr_in(link_addr),
    .wd_in(link_wd[3]),
    .rd_out(link_rd[3])
  );

  ksap_sram_256x128 u_link4 (
    .clk(core_clk),
    .ce_in(link_ce[4]),
    .we_in(link_we[4]),
    .addr_in(link_addr),
    .wd_in(link_wd[4]),
    .rd_out(link_rd[4])
  );

  ksap_sram_256x128 u_link5 (
    .clk(core_clk),
    .ce_in(link_ce[5]),
    .we_in(link_we[5]),
    .addr_in(link_addr),
    .wd_in(link_wd[5]),
    .rd_out(link_rd[5])
  );

  ksap_sram_256x128 u_link6 (
    .clk(core_clk),
    .ce_in(link_ce[6]),
    .we_in(link_we[6]),
    .addr_in(link_addr),
    .wd_in(link_wd[6]),
    .rd_out(link_rd[6])
  );

  ksap_sram_256x128 u_link7 (
    .clk(core_clk),
    .ce_in(link_ce[7]),
    .we_in(link_we[7]),
    .addr_in(link_addr),
    .wd_in(link_wd[7]),
    .rd_out(link_rd[7])
  );

  ksap_sram_256x128 u_link8 (
    .clk(core_clk),
    .ce_in(link_ce[8]),
    .we_in(link_we[8]),
    .addr_in(link_addr),
    .wd_in(link_wd[8]),
    .rd_out(link_rd[8])
  );

  ksap_sram_256x128 u_r0 (
    .clk(core_clk),
    .ce_in(r_ce[0]),
    .we_in(r_we[0]),
    .addr_in(r_addr),
    .wd_in(r_wd[0]),
    .rd_out(r_rd[0])
  );

  ksap_sram_256x128 u_r1 (
    .clk(core_clk),
    .ce_in(r_ce[1]),
    .we_in(r_we[1]),
    .addr_in(r_addr),
    .wd_in(r_wd[1]),
    .rd_out(r_rd[1])
  );

  ksap_sram_256x128 u_r2 (
    .clk(core_clk),
    .ce_in(r_ce[2]),
    .we_in(r_we[2]),
    .addr_in(r_addr),
    .wd_in(r_wd[2]),
    .rd_out(r_rd[2])
  );

  ksap_sram_256x128 u_x0 (
    .clk(core_clk),
    .ce_in(x_ce[0]),
    .we_in(x_we[0]),
    .addr_in(x_addr),
    .wd_in(x_wd[0]),
    .rd_out(x_rd[0])
  );

  ksap_sram_256x128 u_x1 (
    .clk(core_clk),
    .ce_in(x_ce[1]),
    .we_in(x_we[1]),
    .addr_in(x_addr),
    .wd_in(x_wd[1]),
    .rd_out(x_rd[1])
  );

  ksap_sram_256x128 u_x2 (
    .clk(core_clk),
    .ce_in(x_ce[2]),
    .we_in(x_we[2]),
    .addr_in(x_addr),
    .wd_in(x_wd[2]),
    .rd_out(x_rd[2])
  );

  ksap_sram_256x128 u_dr0 (
    .clk(core_clk),
    .ce_in(dr_ce[0]),
    .we_in(dr_we[0]),
    .addr_in(dr_addr),
    .wd_in(dr_wd[0]),
    .rd_out(dr_rd[0])
  );

  ksap_sram_256x128 u_dr1 (
    .clk(core_clk),
    .ce_in(dr_ce[1]),
    .we_in(dr_we[1]),
    .addr_in(dr_addr),
    .wd_in(dr_wd[1]),
    .rd_out(dr_rd[1])
  );

  ksap_sram_256x128 u_dr2 (
    .clk(core_clk),
    .ce_in(dr_ce[2]),
    .we_in(dr_we[2]),
    .addr_in(dr_addr),
    .wd_in(dr_wd[2]),
    .rd_out(dr_rd[2])
  );

  ksap_sram_256x32 u_exp (
    .clk(core_clk),
    .ce_in(exp_ce),
    .we_in(exp_we),
    .addr_in(exp_addr),
    .wd_in(exp_wd),
    .rd_out(exp_rd)
  );

endmodule
