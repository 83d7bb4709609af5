`timescale 1ns/1ps

// Bound into every engine. It reports the cycles from the last Dr write of each Dr pass
// to the first x or r write that follows it.
module turnaround_monitor (
  input logic       clk,
  input logic [2:0] dr_write,
  input logic [7:0] dr_addr,
  input logic [2:0] r_write,
  input logic [2:0] x_write
);

  longint cycle;
  longint last_dr_cycle;
  int last_dr_addr;
  bit armed;

  initial begin
    cycle = 0;
    armed = 0;
  end

  always @(posedge clk) begin
    cycle++;

    if ($isunknown({dr_write, r_write, x_write}))
      $display("TURNAROUND unknown SRAM enable in %m at cycle %0d", cycle);

    if (armed && (|r_write || |x_write)) begin
      if (last_dr_addr != 255)
        $display("TURNAROUND pass ended at site %0d in %m", last_dr_addr);
      $display("TURNAROUND %m %0d", cycle - last_dr_cycle);
      armed = 0;
    end

    if (|dr_write) begin
      last_dr_cycle = cycle;
      last_dr_addr = dr_addr;
      armed = 1;
    end
  end

endmodule

bind ksap_engine turnaround_monitor u_turnaround_monitor (
  .clk(clk),
  .dr_write({u_dr2.ce_in & u_dr2.we_in, u_dr1.ce_in & u_dr1.we_in, u_dr0.ce_in & u_dr0.we_in}),
  .dr_addr(u_dr0.ce_in & u_dr0.we_in ? u_dr0.addr_in : u_dr1.ce_in & u_dr1.we_in ? u_dr1.addr_in : u_dr2.addr_in),
  .r_write({u_r2.ce_in & u_r2.we_in, u_r1.ce_in & u_r1.we_in, u_r0.ce_in & u_r0.we_in}),
  .x_write({u_x2.ce_in & u_x2.we_in, u_x1.ce_in & u_x1.we_in, u_x0.ce_in & u_x0.we_in})
);

module turnaround_tb;

  import ksap_tb_pkg::*;

  localparam int ITERATIONS = 2;
  localparam int SITES = 256;

  // every engine has colour 0, the colour of the first RUN, so all eight solve
  localparam logic [7:0] COLOUR_MASK = 8'h00;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic ld_valid = 0;
  logic ld_ready;
  logic [255:0] ld_data = '0;
  logic res_valid;
  logic res_ready = 1;
  logic [255:0] res_data;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic [17:0] scan_out;

  ksap_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  // engine 0 start and done
  longint cycle = 0;
  longint start_cycle = -1;
  longint done_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (dut.u_engine0.cmd_start === 1'b1 && start_cycle < 0)
      start_cycle = cycle;
    if (dut.u_engine0.sts_done === 1'b1 && start_cycle >= 0 && done_cycle < 0)
      done_cycle = cycle;
  end

  task automatic send(input logic [255:0] beat);
    ld_valid <= 1'b1;
    ld_data <= beat;
    @(negedge clk);
    while (ld_ready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
  endtask

  task automatic apb_access(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= 1'b1;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1)
      @(posedge pclk);
    if (apb_slverr !== 1'b0)
      $display("TURNAROUND error response writing %h", address);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  logic [1151:0] link_word;
  logic [383:0] spinor;
  logic [127:0] slots [$];

  initial begin
    rng_seed(64'd1);

    // both resets at their minimum lengths
    fork
      begin
        repeat (4) @(posedge pclk);
        presetn <= 1'b1;
      end
      begin
        repeat (32) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    @(posedge clk);
    while (ld_ready !== 1'b1)
      @(posedge clk);

    apb_access(REG_ITERATIONS, ITERATIONS);
    apb_access(REG_KAPPA, KAPPA_NOMINAL);
    apb_access(REG_COLOUR_MASK, COLOUR_MASK);
    apb_access(REG_CTRL, 1);
    @(posedge clk);

    // links of every site
    for (int site = 0; site < SITES; site++) begin
      link_word = random_link_word(0);
      for (int k = 0; k < 9; k++)
        slots.push_back(link_word[128*k +: 128]);
    end
    send(header(OP_LOAD_LINK, 8'hFF, 0, SITES, link_length(SITES), '0));
    while (slots.size() > 0) begin
      logic [127:0] low;
      low = slots.pop_front();
      send({slots.size() > 0 ? slots.pop_front() : 128'd0, low});
    end

    // r of every site
    send(header(OP_LOAD_R, 8'hFF, 0, SITES, r_length(SITES), '0));
    for (int site = 0; site < SITES; site++) begin
      spinor = random_spinor(0);
      send(spinor[255:0]);
      send(spinor_high(spinor, random_exponent(0), '0));
    end

    send(header(OP_RUN, 8'h00, 0, 1, 0, '0));
    ld_valid <= 1'b0;

    while (irq !== 1'b1)
      @(posedge pclk);
    @(posedge clk);

    if (start_cycle < 0 || done_cycle < 0)
      $display("TURNAROUND engine 0 did not start or finish");
    else begin
      $display("TURNAROUND run_cycles %0d", done_cycle - start_cycle);
      $display("TURNAROUND iterations %0d", ITERATIONS);
    end
    $display("TURNAROUND end");
    $finish;
  end

  initial begin
    #250us;
    $display("TURNAROUND watchdog");
    $finish;
  end

endmodule
