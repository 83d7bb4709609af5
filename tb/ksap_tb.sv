`timescale 1ns/1ps

module ksap_tb;

  import ksap_tb_pkg::*;
  import ksap_bench_pkg::*;

  ksap_tb_if bus ();

  logic test_mode;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  ksap_cluster dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .ld_valid(bus.ld_valid),
    .ld_ready(bus.ld_ready),
    .ld_data(bus.ld_data),
    .res_valid(bus.res_valid),
    .res_ready(bus.res_ready),
    .res_data(bus.res_data),
    .pclk(bus.pclk),
    .presetn(bus.presetn),
    .apb_sel(bus.apb_sel),
    .apb_enable(bus.apb_enable),
    .apb_write(bus.apb_write),
    .apb_addr(bus.apb_addr),
    .apb_wdata(bus.apb_wdata),
    .apb_rdata(bus.apb_rdata),
    .apb_ready(bus.apb_ready),
    .apb_slverr(bus.apb_slverr),
    .irq(bus.irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ksap_bench bench;
  ksap_bench finished [$];

  string test_list;
  string tests [$];
  string test_name;
  int seed;
  real period_ns;
  real pclk_phase_ns;
  real watchdog_us;
  real test_start = 0.0;
  bit pclk_running = 0;
  int total_errors;

  function automatic void fail(string message);
    if (bench != null)
      bench.fail(message);
  endfunction

  always @(posedge bus.clk)
    bus.cycle <= bus.cycle + 1;

  // result monitor, from the end of the power-up reset on
  always @(posedge bus.clk)
    if (bench != null && bench.settled && bus.res_valid === 1'b1 && bus.res_ready === 1'b1)
      bench.result_beat(bus.res_data);

  always @(posedge bus.clk)
    if (bench != null && bus.irq === 1'b1 && !bench.irq_seen) begin
      bench.irq_seen = 1;
      bench.irq_time = $realtime;
    end

  // res_ready patterns
  int ready_count;
  bit ready_state;

  always @(negedge bus.clk)
    if (bench != null)
      case (bench.ready_mode)
        0: bus.res_ready = 1'b1;
        1: bus.res_ready = ready_rng_below(2) == 1;
        2: begin
          if (ready_count <= 0) begin
            ready_state = !ready_state;
            ready_count = ready_state ? 1 + ready_rng_below(60) : 20 + ready_rng_below(1481);
          end
          ready_count--;
          bus.res_ready = ready_state;
        end
        default: bus.res_ready = 1'b0;
      endcase

  // port rules in reset

  int core_reset_edges;

  always @(posedge bus.clk) begin
    if (bus.rst_n === 1'b0)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= 3) begin
      if (bus.ld_ready !== 1'b0)
        fail("ld_ready not low during the core reset");
      if (bus.res_valid !== 1'b0)
        fail("res_valid not low during the core reset");
    end

    // beats still queued when the reset takes the result stream down are dropped
    if (core_reset_edges == 3 && bench != null)
      bench.expected.delete();

    if (bench != null && bench.settled && bus.rst_n === 1'b1 && $isunknown({bus.ld_ready, bus.res_valid}))
      fail("ld_ready or res_valid unknown");
  end

  int apb_reset_edges;

  always @(posedge bus.pclk) begin
    if (bus.presetn === 1'b0) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 4 && bus.apb_ready !== 1'b0)
        fail("apb_ready not low during the APB reset");
      if (apb_reset_edges >= 4 && bus.irq !== 1'b0)
        fail("irq not low during the APB reset");
    end else begin
      apb_reset_edges = 0;
      if (bus.apb_ready === 1'b1 && !(bus.apb_sel === 1'b1 && bus.apb_enable === 1'b1))
        fail("apb_ready high outside an access phase");
      if (bench != null && bench.settled && $isunknown({bus.apb_ready, bus.irq}))
        fail("apb_ready or irq unknown");
      if (bus.apb_ready === 1'b1 && $isunknown({bus.apb_slverr, bus.apb_rdata}))
        fail("apb_slverr or apb_rdata unknown at completion");
    end
  end

  // result stream handshake, judged from the end of the power-up reset on
  bit judged;

  always @(posedge bus.clk)
    judged <= bench != null && bench.settled;

  property result_held;
    @(posedge bus.clk) disable iff (bus.rst_n !== 1'b1 || !judged)
      (bus.res_valid === 1'b1 && bus.res_ready !== 1'b1) |=> (bus.res_valid === 1'b1 && $stable(bus.res_data));
  endproperty

  assert property (result_held)
    else fail("res_valid dropped or res_data changed while res_ready was low");

  // watchdog, for each test of the run
  initial begin
    real deadline;
    #1;
    forever begin
      deadline = test_start + 1.0 + watchdog_us * 1000.0;
      if ($realtime >= deadline) begin
        $display("BENCH FAIL watchdog: test %s still going after %0.1f us", test_name, watchdog_us);
        $finish;
      end
      #(deadline - $realtime);
    end
  end

  // pclk stops low between tests and restarts at the next test's phase
  initial
    forever begin
      wait (pclk_running);
      #(pclk_phase_ns);
      while (pclk_running) begin
        #5.0;
        bus.pclk = 1;
        #5.0;
        bus.pclk = 0;
      end
    end

  function automatic void split_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // a test of a run with several starts at a falling edge of clk, with the bench state,
  // the generators and the ports as at time 0 of a run of its own
  task automatic start_test(int index);
    if (index > 0) begin
      pclk_running = 0;
      repeat (24)
        @(negedge bus.clk);
      bus.rst_n = 1;
      bus.presetn = 1;
      bus.ld_valid = 0;
      bus.ld_data = '0;
      bus.apb_sel = 0;
      bus.apb_enable = 0;
      bus.apb_write = 0;
      bus.apb_addr = '0;
      bus.apb_wdata = '0;
    end
    test_name = tests[index];
    test_start = $realtime;
    ready_count = 0;
    ready_state = 1;
    rng_seed(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
    pclk_phase_ns = 0.5 + 9.0 * rng_real();
    $display("run %s seed %0d, clk %0.4f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);
    bench = new(bus, test_name, seed, period_ns);
    pclk_running = 1;
  endtask

  initial begin
    bus.cycle = 0;
    bus.clk = 0;
    bus.pclk = 0;
    bus.rst_n = 1;
    bus.presetn = 1;
    bus.ld_valid = 0;
    bus.ld_data = '0;
    bus.res_ready = 0;
    bus.apb_sel = 0;
    bus.apb_enable = 0;
    bus.apb_write = 0;
    bus.apb_addr = '0;
    bus.apb_wdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ready_count = 0;
    ready_state = 1;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    judged = 0;

    total_errors = 0;

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    split_tests(test_list);
    if (tests.size() == 0)
      tests.push_back(test_list);
    test_name = tests[0];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    watchdog_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    fork
      forever #(period_ns / 2.0) bus.clk = ~bus.clk;
    join_none

    // each test re-seeds the generator and applies both resets itself, so that it runs as it
    // does alone
    foreach (tests[i]) begin
      start_test(i);
      bench.run_test();
      finished.push_back(bench);
    end

    foreach (finished[i])
      total_errors += finished[i].errors;
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors);
    $finish;
  end

endmodule
