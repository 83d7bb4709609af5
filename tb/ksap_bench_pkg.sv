`timescale 1ns/1ps

package ksap_bench_pkg;

  import ksap_tb_pkg::*;
  import ksap_model_pkg::*;

  localparam int DR_PASS_CYCLES = 256 * 144 / ksap_pkg::LANES;
  localparam int ITERATION_BUDGET = 256 * (144 / ksap_pkg::LANES + 24) + 28;

  // a load packet or RUN sent since the bench last saw the cluster idle
  typedef struct packed {
    logic [3:0] opcode;
    logic [7:0] mask;
    logic [8:0] first;
    logic [8:0] count;
  } pending_t;

  typedef struct packed {
    logic [255:0] data;
    logic check;
    logic [2:0] engine;
    logic [7:0] site;
    logic x_kind;
    logic high;
  } beat_t;

  class ksap_bench;

    virtual ksap_tb_if vif;

    string test_name;
    int seed;
    real period_ns;
    int errors;
    bit settled;
    real start_time;
    longint start_cycle;

    // scoreboard, one model an engine
    ksap_engine_model model [8];
    bit link_known [8][256];
    bit r_known [8][256];
    bit x_known [8][256];
    logic [1151:0] link_buffer [256];
    logic [383:0] r_buffer [256];
    logic [7:0] e_buffer [256];

    // register values, as expected once every packet sent has executed
    logic colour;
    logic ctrl_irq_enable;
    logic [3:0] cfg_iterations;
    logic [15:0] cfg_kappa;
    logic [7:0] cfg_colour_mask;
    logic [7:0] zero_norm_expected;
    logic [7:0] done_expected;

    pending_t pending [$];

    // result stream
    beat_t expected [$];
    longint beats_received;
    int mismatches;

    // res_ready patterns: 0 always high, 1 random, 2 long stretches low, 3 held low
    int ready_mode;

    real irq_time;
    bit irq_seen;

    function new(virtual ksap_tb_if vif, string test_name, int seed, real period_ns);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      this.period_ns = period_ns;
      errors = 0;
      settled = 0;
      start_time = $realtime;
      start_cycle = vif.cycle;
      stream_digest = 0;
      beats_offered = 0;
      result_digest = 0;
      beats_received = 0;
      mismatches = 0;
      ready_mode = 0;
      irq_seen = 0;
      irq_time = 0.0;
      gap_percent = 0;
      gap_max = 1;
      stream_abort = 0;
      stream_time = -1.0;
      apb_abort = 0;
      header_cycle = 0;
      run_accept_cycle = 0;
      run_iterations = 0;
      run_started = '0;
      ksap_engine_model::ties_even_positive = 0;
      ksap_engine_model::ties_odd_positive = 0;
      ksap_engine_model::ties_even_negative = 0;
      ksap_engine_model::ties_odd_negative = 0;
      ksap_engine_model::beside_tie_negative = 0;
      ksap_engine_model::carries_raised = 0;
      ksap_engine_model::carries_at_127 = 0;
      for (int e = 0; e < 8; e++) begin
        model[e] = new();
        model[e].round_even = 1;
        for (int s = 0; s < 256; s++) begin
          link_known[e][s] = 0;
          r_known[e][s] = 0;
          x_known[e][s] = 0;
        end
      end
      core_reset_effects();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL at %0.3f ns of %s: %s", $realtime - start_time, test_name, message);
    endfunction

    function void result_beat(logic [255:0] data);
      beat_t want;
      beats_received++;
      for (int i = 0; i < 4; i++)
        result_digest = (result_digest ^ data[64*i +: 64]) * 64'h0000_0100_0000_01B3;
      if (expected.size() == 0) begin
        fail($sformatf("result beat with no unload outstanding: %h", data));
        return;
      end
      want = expected.pop_front();
      if (want.x_kind == 0 && want.high == 0)
        unloaded_r[want.engine][want.site][255:0] = data;
      if (want.x_kind == 0 && want.high == 1) begin
        unloaded_r[want.engine][want.site][383:256] = data[127:0];
        unloaded_e_r[want.engine][want.site] = data[135:128];
      end
      if (want.check && data !== want.data) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s of u_engine%0d site %0d beat %0d: got %h expected %h%s",
                         want.x_kind ? "UNLOAD_X" : "UNLOAD_R", want.engine, want.site, want.high,
                         data, want.data,
                         ((data & ~want.data) != 0 && (data & want.data) == want.data) ?
                           " (extra bits set over the expected value)" : ""));
      end
    endfunction

    // load stream

    int gap_percent;
    int gap_max;
    int noise_percent = 50;
    bit stream_abort;
    real stream_time;
    longint header_cycle;
    real header_time;
    longint accept_cycle;
    real accept_time;
    longint accept_timeout = 400000;
    logic [255:0] packet [$];
    longint unsigned stream_digest;
    longint unsigned result_digest;
    longint beats_offered;

    // r as unloaded, for the judgement of a RUN apart from the model
    logic [383:0] unloaded_r [8][256];
    logic [7:0] unloaded_e_r [8][256];

    // every draw is made outside conditions, because Verilator 5.046 evaluates a call in an
    // untaken if/else arm or in the right operand of && when the result is assigned
    function logic [255:0] header_noise();
      logic [255:0] noise;
      bit keep;
      keep = rng_percent(noise_percent);
      noise = rng256();
      return keep ? noise : '0;
    endfunction

    function logic [7:0] engine_bit(int engine);
      return 8'(1 << engine);
    endfunction

    // beats are driven at the falling edge and taken at the rising edge
    task send_beat(logic [255:0] data, output bit taken);
      longint waited;
      int gap_draw;
      int idle_draw;
      if ($realtime != stream_time)
        @(negedge vif.clk);
      gap_draw = rng_below(100);
      idle_draw = rng_range(1, gap_max);
      if (gap_draw < gap_percent) begin
        vif.ld_valid = 0;
        repeat (idle_draw)
          @(negedge vif.clk);
      end
      vif.ld_valid = 1;
      vif.ld_data = data;
      for (int i = 0; i < 4; i++)
        stream_digest = (stream_digest ^ data[64*i +: 64]) * 64'h0000_0100_0000_01B3;
      beats_offered++;
      waited = 0;
      taken = 0;
      while (!taken) begin
        @(posedge vif.clk);
        if (stream_abort)
          break;
        if (vif.ld_ready === 1'b1) begin
          taken = 1;
          accept_cycle = vif.cycle;
          accept_time = $realtime;
        end else begin
          waited++;
          if (waited > accept_timeout) begin
            fail($sformatf("load beat not taken in %0d cycles: %h", accept_timeout, data));
            stream_abort = 1;
          end
        end
      end
      @(negedge vif.clk);
      vif.ld_valid = 0;
      stream_time = $realtime;
    endtask

    task send_packet(output bit complete);
      bit taken;
      complete = 0;
      for (int i = 0; i < packet.size(); i++) begin
        send_beat(packet[i], taken);
        if (!taken)
          return;
        if (i == 0) begin
          header_cycle = accept_cycle;
          header_time = accept_time;
        end
      end
      complete = 1;
    endtask

    function void note_pending(int opcode, logic [7:0] mask, int first, int count);
      pending_t entry;
      entry.opcode = opcode[3:0];
      entry.mask = mask;
      entry.first = first[8:0];
      entry.count = count[8:0];
      pending.push_back(entry);
    endfunction

    task load_links(logic [7:0] mask, int first, int count);
      bit complete;
      logic [255:0] filler;
      logic [255:0] beat;
      int slot;
      packet.delete();
      packet.push_back(header(OP_LOAD_LINK, mask, first, count, link_length(count), header_noise()));
      for (int b = 0; b < link_length(count); b++) begin
        for (int half = 0; half < 2; half++) begin
          slot = 2 * b + half;
          beat[128*half +: 128] = link_buffer[first + slot / 9][128*(slot % 9) +: 128];
        end
        packet.push_back(beat);
      end

      // the upper half of an odd last beat is ignored
      filler = rng256();
      if ((9 * count) % 2 == 1)
        packet[link_length(count)][255:128] = filler[127:0];
      for (int e = 0; e < 8; e++)
        if (mask[e])
          for (int s = first; s < first + count; s++) begin
            model[e].load_link(s, link_buffer[s]);
            link_known[e][s] = 1;
          end
      note_pending(OP_LOAD_LINK, mask, first, count);
      send_packet(complete);
    endtask

    task load_r(logic [7:0] mask, int first, int count);
      bit complete;
      packet.delete();
      packet.push_back(header(OP_LOAD_R, mask, first, count, r_length(count), header_noise()));
      for (int s = first; s < first + count; s++) begin
        packet.push_back(r_buffer[s][255:0]);
        packet.push_back(spinor_high(r_buffer[s], e_buffer[s], 120'(rng256())));
      end
      for (int e = 0; e < 8; e++)
        if (mask[e])
          for (int s = first; s < first + count; s++) begin
            model[e].load_r(s, r_buffer[s], e_buffer[s]);
            r_known[e][s] = 1;
          end
      note_pending(OP_LOAD_R, mask, first, count);
      send_packet(complete);
    endtask

    function void expect_unload(bit x_kind, int engine, int first, int count);
      beat_t beat;
      logic [383:0] mant;
      logic [7:0] exponent;
      for (int s = first; s < first + count; s++) begin
        mant = x_kind ? model[engine].x[s] : model[engine].r[s];
        exponent = x_kind ? model[engine].e_x[s] : model[engine].e_r[s];
        beat.check = x_kind ? x_known[engine][s] : r_known[engine][s];
        beat.engine = engine[2:0];
        beat.site = s[7:0];
        beat.x_kind = x_kind;
        beat.high = 0;
        beat.data = mant[255:0];
        expected.push_back(beat);
        beat.high = 1;
        beat.data = {120'b0, exponent, mant[383:256]};
        expected.push_back(beat);
      end
    endfunction

    task unload(bit x_kind, int engine, int first, int count);
      bit complete;
      packet.delete();
      packet.push_back(header(x_kind ? OP_UNLOAD_X : OP_UNLOAD_R, engine_bit(engine), first, count, 0,
                              header_noise()));
      expect_unload(x_kind, engine, first, count);
      note_pending(x_kind ? OP_UNLOAD_X : OP_UNLOAD_R, engine_bit(engine), first, count);
      send_packet(complete);
    endtask

    task unload_all();
      for (int e = 0; e < 8; e++) begin
        unload(1, e, 0, 256);
        unload(0, e, 0, 256);
      end
    endtask

    // a RUN, applied to the models in stream order
    logic [7:0] run_started;
    int run_iterations;
    longint run_accept_cycle;
    real run_accept_time;

    function logic [7:0] colour_set();
      logic [7:0] started;
      for (int e = 0; e < 8; e++)
        started[e] = (cfg_colour_mask[e] == colour);
      return started;
    endfunction

    task send_run();
      bit complete;
      logic [7:0] started;
      logic [255:0] ignored;
      logic [255:0] noise;
      int first;
      int count;
      started = colour_set();
      for (int e = 0; e < 8; e++)
        if (started[e]) begin
          for (int s = 0; s < 256; s++)
            if (!link_known[e][s] || !r_known[e][s]) begin
              fail($sformatf("bench sequence: RUN of u_engine%0d with site %0d not loaded", e, s));
              break;
            end
          model[e].run(int'(cfg_iterations), cfg_kappa);
          zero_norm_expected[e] = model[e].zero_norm;
          for (int s = 0; s < 256; s++) begin
            x_known[e][s] = 1;
            r_known[e][s] = 1;
          end
        end
      colour = !colour;
      done_expected = started;
      run_started = started;
      run_iterations = int'(cfg_iterations);
      ignored = header_noise();
      first = rng_below(256);
      count = rng_below(512);
      noise = header_noise();
      packet.delete();
      packet.push_back(header(OP_RUN, ignored[15:8], first, count, 0, noise));
      note_pending(OP_RUN, started, 0, 0);
      send_packet(complete);
      run_accept_cycle = header_cycle;
      run_accept_time = header_time;
    endtask

    task wait_irq(longint timeout, output longint seen_cycle);
      longint waited;
      waited = 0;
      while (vif.irq !== 1'b1) begin
        @(posedge vif.clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("no irq in %0d cycles", timeout));
          break;
        end
      end
      seen_cycle = vif.cycle;
    endtask

    // waits for the RUN most recently sent, checks its length and clears IRQ_STATUS
    task finish_run_wait(output longint done_cycle);
      longint least;
      wait_irq(longint'(run_iterations) * ITERATION_BUDGET * 3 / 2 + 20000, done_cycle);
      least = (run_started != 0) ? longint'(run_iterations) * DR_PASS_CYCLES : 0;
      if (done_cycle - run_accept_cycle < least)
        fail($sformatf("RUN of engines %b ended %0d cycles after it was taken, under the %0d of its Dr passes",
                       run_started, done_cycle - run_accept_cycle, least));
      clear_irq();
    endtask

    task clear_irq();
      int waited;
      write_ok(REG_IRQ_STATUS, 32'h1);
      waited = 0;
      while (vif.irq !== 1'b0) begin
        @(posedge vif.pclk);
        waited++;
        if (waited > 8) begin
          fail("irq still high after IRQ_STATUS was cleared");
          break;
        end
      end
    endtask

    task run_and_wait();
      longint done_cycle;
      send_run();
      finish_run_wait(done_cycle);
    endtask

    // apb master, driven at the falling edge of pclk
    bit apb_abort;
    int access_waits;

    task apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, bit start_now,
                              output logic [31:0] rdata, output logic slverr, output bit completed);
      int waited;
      completed = 0;
      rdata = 'x;
      slverr = 'x;
      if (!start_now)
        @(negedge vif.pclk);
      if (apb_abort)
        return;
      vif.apb_sel = 1;
      vif.apb_enable = 0;
      vif.apb_write = write;
      vif.apb_addr = addr;
      vif.apb_wdata = wdata;
      @(posedge vif.pclk);
      if (!apb_abort)
        @(negedge vif.pclk);
      if (!apb_abort)
        vif.apb_enable = 1;
      waited = 0;
      while (!apb_abort) begin
        @(posedge vif.pclk);
        if (apb_abort)
          break;
        if (vif.apb_ready === 1'b1) begin
          access_waits = waited;
          rdata = vif.apb_rdata;
          slverr = vif.apb_slverr;
          completed = 1;
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("APB access to %h not completed in 300 cycles", addr));
          break;
        end
      end
      if (completed)
        @(negedge vif.pclk);
      vif.apb_sel = 0;
      vif.apb_enable = 0;
    endtask

    function void shadow_write(logic [11:0] addr, logic [31:0] data);
      case ({addr[11:2], 2'b00})
        REG_CTRL: ctrl_irq_enable = data[0];
        REG_COLOUR: colour = data[0];
        REG_ITERATIONS: if (data[3:0] >= 1 && data[3:0] <= 8) cfg_iterations = data[3:0];
        REG_KAPPA: cfg_kappa = data[15:0];
        REG_COLOUR_MASK: cfg_colour_mask = data[7:0];
        default: ;
      endcase
    endfunction

    task write_ok(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      logic slverr;
      bit completed;
      apb_access(1, addr, data, 0, rdata, slverr, completed);
      if (!completed)
        fail($sformatf("APB write to %h cut", addr));
      else if (slverr !== 1'b0)
        fail($sformatf("APB write of %h to %h refused", data, addr));
      shadow_write(addr, data);
    endtask

    task write_refused(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      logic slverr;
      bit completed;
      apb_access(1, addr, data, 0, rdata, slverr, completed);
      if (!completed || slverr !== 1'b1)
        fail($sformatf("APB write of %h to %h not refused with apb_slverr", data, addr));
    endtask

    task read_reg(logic [11:0] addr, output logic [31:0] data);
      logic slverr;
      bit completed;
      apb_access(0, addr, 32'h0, 0, data, slverr, completed);
      if (!completed)
        fail($sformatf("APB read of %h cut", addr));
      else if (slverr !== 1'b0)
        fail($sformatf("APB read of %h refused", addr));
    endtask

    task read_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] care);
      logic [31:0] data;
      read_reg(addr, data);
      if ((data & care) !== (want & care))
        fail($sformatf("register %h reads %h, expected %h (bits %h)", addr, data, want, care));
    endtask

    task configure(int iterations, logic [15:0] kappa, logic [7:0] colour_mask);
      write_ok(REG_CTRL, 32'h1);
      write_ok(REG_ITERATIONS, 32'(iterations));
      write_ok(REG_KAPPA, 32'(kappa));
      write_ok(REG_COLOUR_MASK, 32'(colour_mask));
    endtask

    task check_status_after_runs();
      read_expect(REG_STATUS, {13'b0, 1'b0, 1'b1, colour, done_expected, 8'h00}, 32'hFFFF_FFFF);
      read_expect(REG_ZERO_NORM, {24'b0, zero_norm_expected}, 32'hFFFF_FFFF);
    endtask

    task wait_running();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_reg(REG_STATUS, status);
        polls++;
      end while (!status[STATUS_RUNNING] && polls < 50);
      if (!status[STATUS_RUNNING])
        fail("STATUS.RUNNING never set after RUN");
    endtask

    // every beat unloaded, the load path empty and no engine busy
    task wait_quiet();
      logic [31:0] status;
      int polls;
      longint waited;
      waited = 0;
      while (expected.size() != 0 && waited < 300000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (expected.size() != 0)
        fail($sformatf("%0d result beats never arrived", expected.size()));
      polls = 0;
      do begin
        read_reg(REG_STATUS, status);
        polls++;
      end while ((status[7:0] != 0 || !status[STATUS_LOAD_IDLE] || status[STATUS_RUNNING]) && polls < 3000);
      if (status[7:0] != 0 || !status[STATUS_LOAD_IDLE] || status[STATUS_RUNNING])
        fail($sformatf("cluster not idle: STATUS %h", status));
      pending.delete();
    endtask

    // resets

    function void core_reset_effects();
      for (int e = 0; e < 8; e++)
        model[e].reset();
      colour = 0;
      ctrl_irq_enable = 0;
      cfg_iterations = 1;
      cfg_kappa = 0;
      cfg_colour_mask = 8'h5A;
      zero_norm_expected = '0;
      done_expected = '0;
      foreach (pending[i])
        for (int e = 0; e < 8; e++)
          if (pending[i].mask[e]) begin
            case (int'(pending[i].opcode))
              OP_LOAD_LINK:
                for (int s = pending[i].first; s < pending[i].first + pending[i].count; s++)
                  link_known[e][s] = 0;
              OP_LOAD_R:
                for (int s = pending[i].first; s < pending[i].first + pending[i].count; s++)
                  r_known[e][s] = 0;
              OP_RUN:
                for (int s = 0; s < 256; s++) begin
                  r_known[e][s] = 0;
                  x_known[e][s] = 0;
                end
              default: ;
            endcase
          end
      pending.delete();
    endfunction

    task core_reset_assert();
      vif.rst_n = 0;
      stream_abort = 1;
      core_reset_effects();
    endtask

    task core_reset(int cycles);
      core_reset_assert();
      repeat (cycles)
        @(posedge vif.clk);
      @(negedge vif.clk);
      vif.rst_n = 1;
    endtask

    task apb_reset(int cycles);
      vif.presetn = 0;
      apb_abort = 1;
      vif.apb_sel = 0;
      vif.apb_enable = 0;
      repeat (cycles)
        @(posedge vif.pclk);
      @(negedge vif.pclk);
      vif.presetn = 1;
      apb_abort = 0;
    endtask

    // waits for ld_ready after a core reset, and restores the register settings
    task after_core_reset();
      longint waited;
      waited = 0;
      while (vif.ld_ready !== 1'b1 && waited < 200) begin
        @(posedge vif.clk);
        waited++;
      end
      if (vif.ld_ready !== 1'b1)
        fail("ld_ready low 200 cycles after the core reset");
      stream_abort = 0;
      stream_time = -1.0;

      // give the APB side time to see the core out of reset
      repeat (8)
        @(posedge vif.pclk);
    endtask

    // both resets together at their minimum lengths
    task power_up();
      #(0.2 + 0.5 * rng_real());
      vif.rst_n = 0;
      vif.presetn = 0;
      apb_abort = 1;
      core_reset_effects();
      fork
        begin
          repeat (32)
            @(posedge vif.clk);
          @(negedge vif.clk);
          vif.rst_n = 1;
        end
        begin
          repeat (4)
            @(posedge vif.pclk);
          @(negedge vif.pclk);
          vif.presetn = 1;
          apb_abort = 0;
        end
      join
      settled = 1;
      after_core_reset();
    endtask

    // stimulus helpers

    function void fill_links(int mode);
      for (int s = 0; s < 256; s++)
        link_buffer[s] = random_link_word(mode);
    endfunction

    // flavour 0 realistic, 1 with every corner of the number formats
    function void fill_r(int flavour);
      int spinor_mode;
      int exponent_mode;
      int site_mode;
      bit wild;
      exponent_mode = (flavour == 0) ? rng_below(2) : rng_below(4);
      for (int s = 0; s < 256; s++) begin
        wild = rng_percent(30);
        spinor_mode = rng_below(4);
        if (flavour == 0 || !wild)
          spinor_mode = 0;
        r_buffer[s] = random_spinor(spinor_mode);
        wild = rng_percent(20);
        site_mode = rng_below(4);
        if (flavour == 0 || !wild)
          site_mode = exponent_mode;
        e_buffer[s] = random_exponent(site_mode);
      end
    endfunction

    task load_everything(int r_flavour);
      fill_links(0);
      load_links(8'hFF, 0, 256);
      for (int e = 0; e < 8; e++) begin
        fill_r(r_flavour);
        load_r(engine_bit(e), 0, 256);
      end
    endtask

    task finish_run();
      longint waited;
      waited = 0;
      if (ready_mode == 3)
        ready_mode = 0;
      while (expected.size() != 0 && waited < 300000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (expected.size() != 0)
        fail($sformatf("%0d result beats never arrived", expected.size()));
      repeat (50)
        @(posedge vif.clk);
      $display("run %s: %0d load beats offered, digest %h, result digest %h", test_name, beats_offered,
               stream_digest, result_digest);
      $display("run %s: %0d result beats checked, %0d cycles, %0d errors", test_name, beats_received,
               vif.cycle - start_cycle, errors);
    endtask


    // sustained workload: all engines, idle, one colour

    task test_workload();
      int iterations;
      int idle_cycles;
      longint done_cycle;
      longint solve_cycles;
      real solve_start;
      real solve_end;
      real idle_start;
      real idle_end;
      real colour_start;
      real colour_end;

      iterations = 1;
      void'($value$plusargs("iterations=%d", iterations));
      idle_cycles = 4000;
      void'($value$plusargs("idle_cycles=%d", idle_cycles));

      power_up();
      configure(iterations, KAPPA_NOMINAL, 8'h00);
      load_everything(0);
      wait_quiet();

      irq_seen = 0;
      send_run();
      solve_start = run_accept_time;
      finish_run_wait(done_cycle);
      solve_end = irq_time;
      solve_cycles = done_cycle - run_accept_cycle;

      repeat (8)
        @(posedge vif.clk);
      idle_start = $realtime;
      repeat (idle_cycles)
        @(posedge vif.clk);
      idle_end = $realtime;

      write_ok(REG_COLOUR_MASK, 32'h5A);
      irq_seen = 0;
      send_run();
      colour_start = run_accept_time;
      finish_run_wait(done_cycle);
      colour_end = irq_time;
      if (run_started != 8'h5A)
        fail($sformatf("bench sequence: one-colour RUN started %b", run_started));

      check_status_after_runs();
      unload_all();
      wait_quiet();

      $display("FIGURE iteration_cycles %0d", solve_cycles / iterations);
      $display("FIGURE lanes %0d", ksap_pkg::LANES);
      $display("FIGURE solve_start_ns %0d", longint'(solve_start));
      $display("FIGURE solve_end_ns %0d", longint'(solve_end));
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      $display("FIGURE colour_start_ns %0d", longint'(colour_start));
      $display("FIGURE colour_end_ns %0d", longint'(colour_end));
    endtask

    // random blocks, two RUNs of different colours and iteration counts

    task wait_run(int iterations, logic [7:0] started, longint start_cycle,
                            output longint done_cycle);
      longint least;
      wait_irq(longint'(iterations) * ITERATION_BUDGET * 3 / 2 + 20000, done_cycle);
      least = (started != 0) ? longint'(iterations) * DR_PASS_CYCLES : 0;
      if (done_cycle - start_cycle < least)
        fail($sformatf("RUN of engines %b ended %0d cycles after it could start, under the %0d of its Dr passes",
                       started, done_cycle - start_cycle, least));
      clear_irq();
    endtask

    task test_random();
      int iterations_a;
      int iterations_b;
      logic [7:0] mask;
      logic [7:0] common;
      logic [7:0] started_a;
      longint accept_a;
      longint done_a;
      longint done_b;
      int first;
      int count;
      bit pick;
      int link_mode;
      int r_flavour;

      iterations_a = rng_range(1, 8);
      iterations_b = rng_range(1, 8);
      void'($value$plusargs("iterations=%d", iterations_a));
      void'($value$plusargs("iterations2=%d", iterations_b));

      power_up();
      gap_percent = rng_below(40);
      gap_max = rng_range(1, 6);
      ready_mode = rng_below(3);
      do
        mask = 8'(rng32());
      while (mask == 8'h00 || mask == 8'hFF);
      configure(iterations_a, random_kappa(), mask);
      $display("random: colour mask %h, iterations %0d then %0d, kappa %h, gaps %0d%%, ready mode %0d",
               mask, iterations_a, iterations_b, cfg_kappa, gap_percent, ready_mode);

      // a common link image for some engines, own images of other kinds for the rest
      common = 8'(rng32()) | 8'h01;
      fill_links(0);
      load_links(common, 0, 256);
      for (int e = 0; e < 8; e++) begin
        link_mode = rng_percent(40) ? 0 : rng_range(1, 3);
        if (common[e])
          link_mode = 0;
        else begin
          fill_links(link_mode);
          load_links(engine_bit(e), 0, 256);
        end
        r_flavour = rng_percent(50) ? 0 : 1;
        $display("random: u_engine%0d colour %0d, link mode %0d%s, r flavour %0d", e, mask[e], link_mode,
                 common[e] ? " (common image)" : "", r_flavour);
        fill_r(r_flavour);
        load_r(engine_bit(e), 0, 256);
      end

      send_run();
      started_a = run_started;
      accept_a = run_accept_cycle;
      wait_running();

      // the other colour is loaded and unloaded while the first solves
      for (int e = 0; e < 8; e++) begin
        pick = rng_percent(60);
        if (!started_a[e] && pick) begin
          first = rng_below(256);
          count = rng_range(1, 256 - first);
          fill_r(rng_percent(50) ? 0 : 1);
          $display("random: u_engine%0d sites %0d to %0d loaded and unloaded during the first RUN", e, first,
                   first + count - 1);
          load_r(engine_bit(e), first, count);
          unload(0, e, first, count);
        end
      end

      write_ok(REG_KAPPA, 32'(random_kappa()));
      write_ok(REG_ITERATIONS, 32'(iterations_b));
      send_run();
      wait_run(iterations_a, started_a, accept_a, done_a);
      wait_run(iterations_b, run_started, done_a, done_b);

      check_status_after_runs();
      unload_all();
    endtask

    // boundary sites, partial ranges and bad headers

    task send_bad(int opcode, logic [7:0] mask, int first, int count, int length,
                            logic [3:0] bits, logic [3:0] care, bit clear);
      bit complete;
      logic [31:0] error;
      logic [255:0] trap;
      packet.delete();
      packet.push_back(header(opcode, mask, first, count, length, header_noise()));
      for (int b = 0; b < length; b++) begin
        case (b % 4)
          0: trap = header(OP_UNLOAD_R, 8'h08, 0, 1, 0, 0);
          1: trap = header(OP_LOAD_LINK, 8'hFF, 0, 1, 5, 0);
          2: trap = header(OP_LOAD_R, 8'hFF, 0, 1, 2, 0);
          default: trap = rng256();
        endcase
        packet.push_back(trap);
      end
      send_packet(complete);
      wait_load_idle();
      read_reg(REG_ERROR, error);
      if ((error[3:0] & care) !== (bits & care) || error[31:4] !== 0)
        fail($sformatf("bad header (opcode %0d mask %h first %0d count %0d length %0d): ERROR %h, expected %b",
                       opcode, mask, first, count, length, error, bits));
      if (clear) begin
        write_ok(REG_ERROR, 32'hF);
        read_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
      end
    endtask

    task wait_load_idle();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_reg(REG_STATUS, status);
        polls++;
      end while (!status[STATUS_LOAD_IDLE] && polls < 200);
      if (!status[STATUS_LOAD_IDLE])
        fail("STATUS.LOAD_IDLE not set after a packet");
    endtask

    task point_sources(int engine, int site_a, int site_b);
      for (int s = 0; s < 256; s++) begin
        r_buffer[s] = '0;
        e_buffer[s] = random_exponent(rng_below(4));
      end
      r_buffer[site_a] = random_spinor(1);
      e_buffer[site_a] = random_exponent(1);
      if (site_b >= 0) begin
        r_buffer[site_b] = random_spinor(0);
        e_buffer[site_b] = random_exponent(1);
      end
      load_r(engine_bit(engine), 0, 256);
    endtask

    task partial_links(logic [7:0] mask, int first, int count);
      for (int s = first; s < first + count; s++)
        link_buffer[s] = random_link_word(rng_below(2));
      load_links(mask, first, count);
    endtask

    task partial_r(logic [7:0] mask, int first, int count);
      for (int s = first; s < first + count; s++) begin
        r_buffer[s] = random_spinor(rng_below(3));
        e_buffer[s] = random_exponent(rng_below(4));
      end
      load_r(mask, first, count);
    endtask

    task test_edges();
      logic [31:0] colour_before;

      power_up();
      configure(1, KAPPA_NOMINAL, 8'h00);
      gap_percent = 10;
      gap_max = 3;
      ready_mode = 1;

      fill_links(0);
      load_links(8'hFF, 0, 256);

      // point sources at corners, edges and inside, on zero backgrounds
      point_sources(0, 0, -1);
      point_sources(1, 255, -1);
      point_sources(2, 3, 252);
      point_sources(3, 192, 63);
      point_sources(4, 12, 48);
      point_sources(5, 85, 170);
      for (int e = 6; e < 8; e++) begin
        fill_r(1);
        load_r(engine_bit(e), 0, 256);
      end

      // good partial ranges with bad headers between them
      send_bad(0, 8'h01, 0, 16, 8, 4'b0001, 4'b1111, 1);
      partial_links(8'hC0, 255, 1);
      send_bad(6, 8'hFF, 0, 1, 3, 4'b0001, 4'b1111, 1);
      partial_links(8'h40, 7, 3);
      send_bad(15, 8'h01, 10, 5, 0, 4'b0001, 4'b1111, 1);
      partial_links(8'h81, 128, 2);
      send_bad(OP_LOAD_R, 8'h01, 200, 100, 200, 4'b0010, 4'b1111, 1);
      partial_links(8'h01, 0, 1);
      send_bad(OP_LOAD_LINK, 8'h01, 0, 0, 0, 4'b0010, 4'b1111, 1);
      partial_links(8'h02, 255, 1);
      send_bad(OP_LOAD_R, 8'h02, 0, 2, 3, 4'b0100, 4'b1111, 1);
      partial_links(8'h24, 60, 5);
      send_bad(OP_UNLOAD_X, 8'h03, 0, 4, 0, 4'b1000, 4'b1111, 1);
      partial_r(8'h80, 255, 1);
      send_bad(OP_UNLOAD_R, 8'h00, 0, 4, 0, 4'b1000, 4'b1111, 1);
      partial_r(8'h80, 31, 33);
      send_bad(OP_LOAD_LINK, 8'h00, 0, 2, 9, 4'b1000, 4'b1111, 1);
      partial_r(8'h40, 0, 1);
      read_reg(REG_COLOUR, colour_before);
      send_bad(OP_RUN, 8'h00, 0, 0, 2, 4'b0100, 4'b1111, 1);
      read_expect(REG_COLOUR, colour_before, 32'hFFFF_FFFF);
      read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
      partial_r(8'h40, 200, 56);
      send_bad(OP_LOAD_R, 8'h00, 250, 10, 7, 4'b1110, 4'b1111, 1);
      send_bad(OP_UNLOAD_X, 8'h04, 255, 2, 0, 4'b0010, 4'b1111, 1);
      send_bad(OP_LOAD_R, 8'h01, 1, 256, 512, 4'b0010, 4'b1111, 1);
      send_bad(OP_UNLOAD_R, 8'h08, 0, 1, 1, 4'b0100, 4'b1111, 1);
      send_bad(OP_LOAD_LINK, 8'h01, 0, 3, 13, 4'b0100, 4'b1111, 1);
      send_bad(OP_UNLOAD_X, 8'h80, 0, 0, 0, 4'b0010, 4'b1111, 1);

      // error bits are sticky
      send_bad(OP_LOAD_R, 8'h01, 255, 2, 4, 4'b0010, 4'b1111, 0);
      send_bad(OP_UNLOAD_R, 8'h30, 0, 1, 0, 4'b1010, 4'b1111, 0);
      write_ok(REG_ERROR, 32'h2);
      read_expect(REG_ERROR, 32'h8, 32'hFFFF_FFFF);
      write_ok(REG_ERROR, 32'h8);
      read_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);

      run_and_wait();
      check_status_after_runs();

      for (int e = 0; e < 8; e++) begin
        unload(1, e, 0, 256);
        unload(0, e, 255, 1);
        unload(0, e, 0, 1);
        unload(0, e, 100, 37);
      end
      unload(0, 7, 0, 256);
      unload(0, 6, 0, 256);
      wait_quiet();
      read_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
    endtask

    // unloads under backpressure, unloads against loads, the result credits

    task test_results();
      int first;
      int count;
      int engine;
      longint beats_before;
      bit loaded;

      power_up();
      configure(1, KAPPA_NOMINAL, 8'h00);
      load_everything(0);
      run_and_wait();

      ready_mode = 2;
      gap_percent = 20;
      gap_max = 4;
      unload(1, 0, 0, 256);
      unload(1, 2, 0, 256);
      unload(0, 1, 0, 256);
      unload(0, 4, 0, 256);
      fill_r(0);
      load_r(engine_bit(4), 0, 256);
      unload(0, 4, 0, 256);
      unload(0, 5, 10, 40);
      fill_r(1);
      load_r(engine_bit(5), 0, 64);
      unload(1, 5, 0, 8);
      unload(0, 5, 30, 2);

      for (int i = 0; i < 40; i++) begin
        if (rng_percent(15))
          ready_mode = rng_below(3);
        first = rng_below(256);
        count = rng_range(1, (256 - first < 64) ? 256 - first : 64);
        engine = rng_below(8);
        case (rng_below(3))
          0: unload(1, engine, first, count);
          1: unload(0, engine, first, count);
          default: begin
            fill_r(rng_below(2));
            load_r(8'(rng32()) | engine_bit(engine), first, count);
          end
        endcase
      end

      // four sites fill an eight-beat result FIFO, and a second unload waits for credits
      ready_mode = 0;
      wait_quiet();
      ready_mode = 3;
      beats_before = beats_received;
      loaded = 0;
      fork
        begin
          unload(0, 0, 17, 4);
          unload(1, 1, 100, 12);
          fill_r(0);
          load_r(engine_bit(5), 0, 4);
          loaded = 1;
        end
        begin
          repeat (3000)
            @(posedge vif.clk);
          if (vif.res_valid !== 1'b1)
            fail("res_valid low while unloaded beats wait for res_ready");
          if (beats_received != beats_before)
            fail("result beats taken while res_ready was low");
          if (!loaded)
            fail("LOAD_R of u_engine5 held up behind an unload that waits for result credits");
          ready_mode = 0;
        end
      join
      unload(0, 5, 0, 4);
      wait_quiet();

      // back to back with no gaps
      gap_percent = 0;
      unload(1, 6, 0, 256);
      unload(1, 7, 0, 256);
      unload(0, 6, 0, 128);
      unload(0, 3, 128, 128);
      wait_quiet();
    endtask

    // RUN against the loads around it

    longint other_colour_done;

    task watch_beats(longint level, output longint seen_cycle);
      longint waited;
      waited = 0;
      while (beats_received < level && waited < 400000) begin
        @(posedge vif.clk);
        waited++;
      end
      seen_cycle = vif.cycle;
    endtask

    task test_ordering();
      logic [7:0] started_a;
      logic [7:0] started_b;
      longint accept_a;
      longint done_a;
      longint done_b;
      longint done_c;
      longint base;
      int iterations_b;

      power_up();
      configure(1, KAPPA_NOMINAL, 8'h5A);
      load_everything(0);
      wait_quiet();

      gap_percent = 30;
      gap_max = 5;
      ready_mode = 1;

      // LOAD_R straight into RUN, then the other colour, then UNLOAD_X of a started engine
      fill_r(0);
      load_r(engine_bit(0), 0, 256);
      send_run();
      started_a = run_started;
      accept_a = run_accept_cycle;
      if (started_a != 8'hA5)
        fail($sformatf("bench sequence: first RUN started %b", started_a));
      base = beats_received;
      fork
        begin
          unload(0, 1, 0, 256);
          fill_r(0);
          load_r(engine_bit(3), 0, 256);
          unload(1, 2, 0, 256);
        end
        watch_beats(base + 512, other_colour_done);
        wait_run(1, started_a, accept_a, done_a);
      join
      if (other_colour_done >= done_a)
        fail($sformatf("UNLOAD_R of u_engine1 (other colour) finished at cycle %0d, not during the RUN that ended at %0d",
                       other_colour_done, done_a));
      wait_quiet();

      // two RUNs back to back with a broadcast link load between them
      send_run();
      started_b = run_started;
      iterations_b = run_iterations;
      for (int s = 10; s < 21; s++)
        link_buffer[s] = random_link_word(0);
      load_links(8'hFF, 10, 11);
      send_run();
      if (started_b != 8'h5A || run_started != 8'hA5)
        fail("bench sequence: colours of the back-to-back RUNs");
      wait_run(iterations_b, started_b, done_a, done_b);
      wait_run(1, run_started, done_b, done_c);
      check_status_after_runs();
      unload_all();
      wait_quiet();
    endtask

    // zero residual, and LOAD_R against UNLOAD_X of the same sites

    task test_zero();
      power_up();
      configure(1, KAPPA_NOMINAL, 8'h00);
      load_everything(0);
      run_and_wait();

      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 256; s++) begin
          r_buffer[s] = '0;
          e_buffer[s] = (e == 3) ? 8'h80 : random_exponent(e);
        end
        load_r(engine_bit(e), 0, 256);
      end
      write_ok(REG_ITERATIONS, 32'h2);
      write_ok(REG_COLOUR, 32'h0);
      run_and_wait();
      if (zero_norm_expected != 8'h0F)
        fail($sformatf("bench sequence: model zero norm %b", zero_norm_expected));
      for (int e = 0; e < 4; e++)
        for (int s = 0; s < 256; s++)
          if (model[e].x[s] != 0)
            fail($sformatf("bench sequence: model x of u_engine%0d site %0d not zero", e, s));
      check_status_after_runs();
      unload_all();
      wait_quiet();

      ready_mode = 1;
      gap_percent = 0;
      for (int i = 0; i < 6; i++) begin
        int engine;
        int site;
        engine = rng_below(8);
        site = (i == 0) ? 0 : (i == 1) ? 255 : rng_below(256);
        partial_r(engine_bit(engine), site, 1);
        unload(1, engine, site, 1);
        unload(0, engine, site, 1);
      end
      partial_r(engine_bit(5), 70, 21);
      unload(1, 5, 60, 41);
      partial_r(8'hF0, 128, 1);
      unload(1, 4, 127, 3);
      unload(1, 7, 128, 1);
      unload(0, 6, 128, 1);
      wait_quiet();
    endtask

    // registers

    task check_reset_values();
      read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_COLOUR, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_STATUS, 32'h0002_0000, 32'hFFFF_FFFF);
      read_expect(REG_ZERO_NORM, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_ITERATIONS, 32'h1, 32'hFFFF_FFFF);
      read_expect(REG_KAPPA, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_COLOUR_MASK, 32'h5A, 32'hFFFF_FFFF);
      read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    endtask

    task check_registers();
      read_expect(REG_CTRL, {31'b0, ctrl_irq_enable}, 32'hFFFF_FFFF);
      read_expect(REG_COLOUR, {31'b0, colour}, 32'hFFFF_FFFF);
      read_expect(REG_ITERATIONS, {28'b0, cfg_iterations}, 32'hFFFF_FFFF);
      read_expect(REG_KAPPA, {16'b0, cfg_kappa}, 32'hFFFF_FFFF);
      read_expect(REG_COLOUR_MASK, {24'b0, cfg_colour_mask}, 32'hFFFF_FFFF);
    endtask

    task wait_irq_level(logic level, int pclk_cycles, string what);
      int waited;
      waited = 0;
      while (vif.irq !== level && waited < pclk_cycles) begin
        @(posedge vif.pclk);
        waited++;
      end
      if (vif.irq !== level)
        fail($sformatf("irq not %b %s", level, what));
    endtask

    task test_apb();
      logic [31:0] data;
      logic [31:0] ctrl_value;
      logic slverr;
      bit completed;
      logic [11:0] unmapped [6];
      logic [15:0] kappa_first;
      logic [15:0] kappa_second;
      longint done_cycle;

      power_up();
      check_reset_values();

      // read and write
      write_ok(REG_CTRL, 32'hFFFF_FFFF);
      read_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
      write_ok(REG_CTRL, 32'h0);
      read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
      write_ok(REG_COLOUR, 32'hFFFF_FFFF);
      read_expect(REG_COLOUR, 32'h1, 32'hFFFF_FFFF);
      read_expect(REG_STATUS, 32'h0003_0000, 32'hFFFF_FFFF);
      write_ok(REG_COLOUR, 32'hFFFF_FFFE);
      read_expect(REG_COLOUR, 32'h0, 32'hFFFF_FFFF);
      for (int v = 1; v <= 8; v++) begin
        write_ok(REG_ITERATIONS, 32'(v));
        read_expect(REG_ITERATIONS, 32'(v), 32'hFFFF_FFFF);
      end
      write_refused(REG_ITERATIONS, 32'h0);
      write_refused(REG_ITERATIONS, 32'h9);
      write_refused(REG_ITERATIONS, 32'hC);
      write_refused(REG_ITERATIONS, 32'hF);
      read_expect(REG_ITERATIONS, 32'h8, 32'hFFFF_FFFF);
      write_ok(REG_ITERATIONS, 32'hFFFF_FFF3);
      read_expect(REG_ITERATIONS, 32'h3, 32'hFFFF_FFFF);
      write_refused(REG_ITERATIONS, 32'hFFFF_FFF0);
      write_refused(REG_ITERATIONS, 32'h0000_001A);
      read_expect(REG_ITERATIONS, 32'h3, 32'hFFFF_FFFF);
      write_ok(REG_KAPPA, 32'hFFFF_FFFF);
      read_expect(REG_KAPPA, 32'hFFFF, 32'hFFFF_FFFF);
      write_ok(REG_KAPPA, 32'h1234_5678);
      read_expect(REG_KAPPA, 32'h5678, 32'hFFFF_FFFF);
      write_ok(REG_COLOUR_MASK, 32'hFFFF_FFFF);
      read_expect(REG_COLOUR_MASK, 32'hFF, 32'hFFFF_FFFF);
      write_ok(REG_COLOUR_MASK, 32'hA5);
      read_expect(REG_COLOUR_MASK, 32'hA5, 32'hFFFF_FFFF);

      // read-only and clear-on-write registers ignore other writes
      write_ok(REG_STATUS, 32'hFFFF_FFFF);
      write_ok(REG_ZERO_NORM, 32'hFFFF_FFFF);
      write_ok(REG_ID, 32'h0);
      write_ok(REG_ERROR, 32'hFFFF_FFFF);
      write_ok(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      read_expect(REG_STATUS, 32'h0002_0000, 32'hFFFF_FFFF);
      read_expect(REG_ZERO_NORM, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      read_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);

      // address bits 1:0 are ignored
      read_expect(12'h025, ID_VALUE, 32'hFFFF_FFFF);
      read_expect(12'h027, ID_VALUE, 32'hFFFF_FFFF);
      write_ok(12'h01B, 32'h0000_2468);
      read_expect(12'h01A, 32'h2468, 32'hFFFF_FFFF);

      // unmapped addresses
      unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        apb_access(0, unmapped[i], 32'h0, 0, data, slverr, completed);
        if (!completed || slverr !== 1'b1 || data !== 32'h0)
          fail($sformatf("read of unmapped %h: slverr %b data %h", unmapped[i], slverr, data));
        apb_access(1, unmapped[i], 32'hFFFF_FFFF, 0, data, slverr, completed);
        if (!completed || slverr !== 1'b1)
          fail($sformatf("write to unmapped %h: slverr %b", unmapped[i], slverr));
      end
      check_registers();

      // error bits, cleared bit by bit
      send_bad(9, 8'h01, 0, 4, 0, 4'b0001, 4'b1111, 0);
      send_bad(OP_LOAD_R, 8'h01, 255, 2, 4, 4'b0011, 4'b1111, 0);
      write_ok(REG_ERROR, 32'h1);
      read_expect(REG_ERROR, 32'h2, 32'hFFFF_FFFF);
      write_ok(REG_ERROR, 32'h0);
      read_expect(REG_ERROR, 32'h2, 32'hFFFF_FFFF);
      write_ok(REG_ERROR, 32'hF);
      read_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF);

      // a RUN with no engine completes at once, and irq follows IRQ_ENABLE
      write_ok(REG_CTRL, 32'h0);
      write_ok(REG_COLOUR, 32'h0);
      write_ok(REG_COLOUR_MASK, 32'hFF);
      send_run();
      wait_load_idle();
      read_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF);
      check_status_after_runs();
      repeat (10)
        @(posedge vif.pclk);
      if (vif.irq !== 1'b0)
        fail("irq high with IRQ_ENABLE clear");
      write_ok(REG_CTRL, 32'h1);
      wait_irq_level(1'b1, 8, "after IRQ_ENABLE was set");
      apb_reset(4);
      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      wait_irq_level(1'b1, 8, "after the APB reset with IRQ_STATUS.DONE set");
      check_registers();
      write_ok(REG_IRQ_STATUS, 32'h0);
      repeat (8)
        @(posedge vif.pclk);
      if (vif.irq !== 1'b1)
        fail("irq fell after a write of 0 to IRQ_STATUS");
      write_ok(REG_IRQ_STATUS, 32'h1);
      wait_irq_level(1'b0, 8, "after IRQ_STATUS was cleared");

      // values captured at RUN hold until it completes
      load_everything(0);
      kappa_first = random_kappa();
      kappa_second = random_kappa();
      configure(1, kappa_first, 8'h5A);
      write_ok(REG_COLOUR, 32'h0);
      send_run();
      wait_running();
      read_reg(REG_CTRL, ctrl_value);
      read_expect(REG_STATUS, {13'b0, 1'b1, 1'b0, 1'b0, 8'h00, run_started}, 32'hFFFD_FFFF);
      write_refused(REG_COLOUR, 32'h1);
      read_expect(REG_COLOUR, 32'h0, 32'hFFFF_FFFF);
      write_ok(REG_KAPPA, 32'(kappa_second));
      write_ok(REG_ITERATIONS, 32'h2);
      write_ok(REG_COLOUR_MASK, 32'hA5);
      read_expect(REG_KAPPA, {16'b0, kappa_second}, 32'hFFFF_FFFF);
      read_expect(REG_ITERATIONS, 32'h2, 32'hFFFF_FFFF);
      read_expect(REG_COLOUR_MASK, 32'hA5, 32'hFFFF_FFFF);
      finish_run_wait(done_cycle);
      if (done_cycle - run_accept_cycle > 2 * DR_PASS_CYCLES)
        fail($sformatf("RUN with ITERATIONS 1 captured took %0d cycles", done_cycle - run_accept_cycle));

      // software writes back the CTRL that it read before the colour flipped
      write_ok(REG_CTRL, ctrl_value);
      read_expect(REG_COLOUR, 32'h1, 32'hFFFF_FFFF);
      check_status_after_runs();
      unload(1, 0, 0, 64);
      unload(0, 1, 0, 64);
      wait_quiet();

      // the next RUN takes the new values
      run_and_wait();
      check_status_after_runs();
      unload(1, 2, 0, 256);
      unload(1, 5, 0, 256);
      wait_quiet();

      // a colour flip in every cycle around a CTRL write
      write_ok(REG_COLOUR_MASK, 32'hFF);
      for (int offset = 0; offset < 48; offset++) begin
        write_ok(REG_COLOUR, 32'h0);
        read_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
        fork
          write_ok(REG_CTRL, 32'h1);
          begin
            repeat (offset)
              @(posedge vif.clk);
            send_run();
          end
        join
        wait_irq_level(1'b1, 30, "after a RUN with no engine");
        read_expect(REG_COLOUR, 32'h1, 32'hFFFF_FFFF);
        read_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
        clear_irq();
      end
    endtask

    // core reset in mid-load and mid-solve, APB reset in mid-traffic

    longint release_cycle;

    // the next packet is offered from the third cycle of the reset, so that it is taken in the
    // first cycle in which ld_ready returns
    task core_reset_offering(int cycles, int engine);
      core_reset_assert();
      repeat (3)
        @(posedge vif.clk);
      stream_abort = 0;
      stream_time = -1.0;
      fork
        begin
          repeat (cycles - 3)
            @(posedge vif.clk);
          @(negedge vif.clk);
          vif.rst_n = 1;
          release_cycle = vif.cycle;
        end
        begin
          fill_r(0);
          load_r(engine_bit(engine), 0, 256);
        end
      join
      if (header_cycle - release_cycle > 32)
        fail($sformatf("first load beat taken %0d cycles after the core reset ended", header_cycle - release_cycle));
      $display("reset: load taken %0d cycles after the core reset ended", header_cycle - release_cycle);
      repeat (8)
        @(posedge vif.pclk);
    endtask

    task test_reset();
      logic [31:0] data;
      logic slverr;
      bit completed;

      power_up();
      configure(1, KAPPA_NOMINAL, 8'h00);
      load_everything(0);
      wait_quiet();

      // mid-load
      gap_percent = 5;
      gap_max = 2;
      fill_links(0);
      fork
        load_links(8'h0F, 0, 256);
        begin
          repeat (rng_range(100, 1000))
            @(posedge vif.clk);
          #(rng_real() * period_ns);
          core_reset_offering(32, 2);
        end
      join
      configure(1, KAPPA_NOMINAL, 8'h00);
      fill_links(0);
      load_links(8'h0F, 0, 256);
      run_and_wait();
      check_status_after_runs();
      for (int e = 0; e < 8; e++)
        unload(1, e, 0, 256);
      unload(0, 2, 0, 256);
      wait_quiet();

      // mid-solve, with result beats waiting in the result FIFO
      write_ok(REG_COLOUR_MASK, 32'h0F);
      write_ok(REG_COLOUR, 32'h0);
      send_run();
      if (run_started != 8'hF0)
        fail($sformatf("bench sequence: RUN started %b", run_started));
      ready_mode = 3;
      unload(1, 1, 0, 64);
      repeat (rng_range(2000, DR_PASS_CYCLES + 3000))
        @(posedge vif.clk);
      #(rng_real() * period_ns);
      core_reset_offering(32 + rng_below(16), 5);
      ready_mode = 0;
      wait_quiet();
      read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
      read_expect(REG_STATUS, 32'h0002_0000, 32'hFFFF_FFFF);
      configure(1, KAPPA_NOMINAL, 8'h0F);
      for (int e = 4; e < 8; e++)
        if (e != 5) begin
          fill_r(0);
          load_r(engine_bit(e), 0, 256);
        end
      run_and_wait();
      check_status_after_runs();
      for (int e = 4; e < 8; e++) begin
        unload(1, e, 0, 256);
        unload(0, e, 0, 256);
      end
      unload(1, 1, 0, 64);
      wait_quiet();

      // APB reset alone in mid-traffic, then an access in its first cycle
      write_ok(REG_KAPPA, 32'h1357);
      fork
        begin
          fill_r(1);
          load_r(engine_bit(6), 0, 256);
          unload(0, 6, 0, 256);
        end
        begin
          repeat (rng_range(5, 40))
            @(posedge vif.pclk);
          fork
            apb_access(0, REG_KAPPA, 32'h0, 0, data, slverr, completed);
            begin
              repeat (rng_range(1, 6))
                @(posedge vif.pclk);
              #(rng_real() * 10.0);
              apb_reset(4);
              apb_access(0, REG_COLOUR_MASK, 32'h0, 1, data, slverr, completed);
              if (!completed || slverr !== 1'b0 || data !== {24'b0, cfg_colour_mask})
                fail($sformatf("first access after the APB reset: slverr %b data %h", slverr, data));
            end
          join
        end
      join
      check_registers();
      wait_quiet();

      // APB accesses while the core is in reset
      core_reset_assert();
      repeat (40)
        @(posedge vif.clk);
      apb_access(0, REG_ID, 32'h0, 0, data, slverr, completed);
      if (!completed || slverr !== 1'b1 || data !== 32'h0)
        fail($sformatf("read during the core reset: slverr %b data %h", slverr, data));
      if (access_waits != 0)
        fail($sformatf("read during the core reset took %0d wait cycles", access_waits));
      apb_access(1, REG_KAPPA, 32'h4444, 0, data, slverr, completed);
      if (!completed || slverr !== 1'b1)
        fail($sformatf("write during the core reset: slverr %b", slverr));
      if (access_waits != 0)
        fail($sformatf("write during the core reset took %0d wait cycles", access_waits));
      @(negedge vif.clk);
      vif.rst_n = 1;
      after_core_reset();
      repeat (40)
        @(posedge vif.clk);
      check_reset_values();
    endtask

    // resets at their minimum lengths in every cycle of an APB transfer

    task read_until_accepted(logic [11:0] addr, output logic [31:0] data);
      logic slverr;
      bit completed;
      int tries;
      tries = 0;
      do begin
        apb_access(0, addr, 32'h0, 0, data, slverr, completed);
        tries++;
      end while ((!completed || slverr !== 1'b0) && tries < 20);
      if (!completed || slverr !== 1'b0)
        fail($sformatf("read of %h refused after the resets ended", addr));
    endtask

    task test_reset_cdc();
      logic [31:0] data;
      logic [31:0] after;
      logic slverr;
      bit completed;
      int step;
      int offsets;

      step = 1;
      void'($value$plusargs("step=%d", step));
      power_up();

      // core reset of 32 cycles against a read of ID, a read of COLOUR_MASK and a write of KAPPA
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 8; offset < 96; offset += step) begin
          if (kind == 1)
            write_ok(REG_COLOUR_MASK, 32'hA5);
          fork
            begin
              repeat (40)
                @(posedge vif.clk);
              case (kind)
                0: apb_access(0, REG_ID, 32'h0, 0, data, slverr, completed);
                1: apb_access(0, REG_COLOUR_MASK, 32'h0, 0, data, slverr, completed);
                default: apb_access(1, REG_KAPPA, 32'hA5C3, 0, data, slverr, completed);
              endcase
            end
            begin
              repeat (offset)
                @(posedge vif.clk);
              #(rng_real() * period_ns);
              core_reset(32);
            end
          join
          after_core_reset();
          if (!completed)
            fail($sformatf("APB access cut by a core reset at offset %0d", offset));
          else if (slverr === 1'b0)
            case (kind)
              0: if (data !== ID_VALUE)
                   fail($sformatf("read of ID with core reset at offset %0d: %h without apb_slverr", offset, data));
              1: if (data !== 32'hA5 && data !== 32'h5A)
                   fail($sformatf("read of COLOUR_MASK with core reset at offset %0d: %h without apb_slverr", offset, data));
              default: ;
            endcase
          if (kind == 2) begin
            read_until_accepted(REG_KAPPA, after);
            if (slverr === 1'b1 && after !== 32'h0)
              fail($sformatf("refused KAPPA write took effect (offset %0d): %h", offset, after));
            if (slverr === 1'b0 && after !== 32'h0 && after !== 32'hA5C3)
              fail($sformatf("KAPPA write with core reset at offset %0d left %h", offset, after));
            if (after !== 32'h0)
              write_ok(REG_KAPPA, 32'h0);
          end
          if (kind == 1)
            write_ok(REG_COLOUR_MASK, 32'h5A);
        end

      // APB reset of 4 cycles against a read of KAPPA and a write of COLOUR_MASK, in quarter cycles
      write_ok(REG_KAPPA, 32'h3C96);
      for (int kind = 0; kind < 2; kind++)
        for (int quarter = 0; quarter < 40; quarter++) begin
          fork
            begin
              if (kind == 0)
                apb_access(0, REG_KAPPA, 32'h0, 0, data, slverr, completed);
              else
                apb_access(1, REG_COLOUR_MASK, 32'h81, 0, data, slverr, completed);
            end
            begin
              #(quarter * 2.5 + rng_real() * 2.5);
              apb_reset(4);
              if (kind == 0) begin
                apb_access(0, REG_ID, 32'h0, 1, data, slverr, completed);
                if (!completed || slverr !== 1'b0 || data !== ID_VALUE)
                  fail($sformatf("read of ID after an APB reset at %0d quarters: slverr %b data %h",
                                 quarter, slverr, data));
              end else begin
                apb_access(0, REG_COLOUR_MASK, 32'h0, 1, data, slverr, completed);
                if (!completed || slverr !== 1'b0 || (data !== {24'b0, cfg_colour_mask} && data !== 32'h81))
                  fail($sformatf("read of COLOUR_MASK after an APB reset at %0d quarters: slverr %b data %h",
                                 quarter, slverr, data));
              end
            end
          join
          if (kind == 0)
            read_expect(REG_KAPPA, 32'h3C96, 32'hFFFF_FFFF);
          else begin
            read_reg(REG_COLOUR_MASK, after);
            if (after !== data)
              fail($sformatf("COLOUR_MASK changed from %h to %h after the cut write", data, after));
            write_ok(REG_COLOUR_MASK, 32'h5A);
          end
        end

      // both resets together in mid-traffic
      configure(1, KAPPA_NOMINAL, 8'h00);
      fill_links(0);
      load_links(8'hFF, 0, 256);
      wait_quiet();
      for (int trial = 0; trial < 3; trial++) begin
        fork
          begin
            fill_r(0);
            load_r(8'hFF, 0, 256);
          end
          begin
            apb_access(0, REG_KAPPA, 32'h0, 0, data, slverr, completed);
          end
          begin
            repeat (rng_range(20, 400))
              @(posedge vif.clk);
            #(rng_real() * period_ns);
            vif.presetn = 0;
            apb_abort = 1;
            vif.apb_sel = 0;
            vif.apb_enable = 0;
            core_reset_assert();
            fork
              begin
                repeat (32)
                  @(posedge vif.clk);
                @(negedge vif.clk);
                vif.rst_n = 1;
              end
              begin
                repeat (4)
                  @(posedge vif.pclk);
                @(negedge vif.pclk);
                vif.presetn = 1;
                apb_abort = 0;
                apb_access(0, REG_ID, 32'h0, 1, after, slverr, completed);
                if (!completed || (slverr === 1'b0 && after !== ID_VALUE))
                  fail($sformatf("read of ID after both resets: slverr %b data %h", slverr, after));
              end
            join
          end
        join
        after_core_reset();
        repeat (40)
          @(posedge vif.clk);
        check_reset_values();
        configure(1, KAPPA_NOMINAL, 8'h00);
        fill_r(0);
        load_r(8'hFF, 0, 256);
        for (int e = 0; e < 8; e++)
          unload(0, e, 0, 32);
        wait_quiet();
      end
    endtask


    // rounding: flavour 0 has tiny residuals, whose shift counts of 1 and 2 make ties
    // common; 1 has a quarter of the residual values at 0x7fff over sparse links of one
    // LSB, so that kappa -1 carries out of 0x7fff; 2 is 1 at exponent 127, where a carry
    // saturates
    function logic [1151:0] sparse_link_word();
      logic [1151:0] word;
      for (int i = 0; i < 72; i++)
        word[16*i +: 16] = rng_below(6) == 0 ? 16'(rng_range(-1, 1)) : 16'd0;
      return word;
    endfunction

    function void fill_rounding(int flavour);
      for (int s = 0; s < 256; s++) begin
        link_buffer[s] = (flavour == 0) ? random_link_word(0) : sparse_link_word();
        r_buffer[s] = '0;
        for (int i = 0; i < 24; i++)
          if (flavour == 0)
            r_buffer[s][16*i +: 16] = rng_percent(50) ? 16'(rng_range(-3, 3)) : 16'd0;
          else
            r_buffer[s][16*i +: 16] = rng_percent(25) ? 16'h7FFF - 16'(rng_below(2)) : 16'($signed(rng32()) >>> 16);
        e_buffer[s] = (flavour == 2) ? 8'd127 : 8'(rng_range(-2, 2));
      end
    endfunction

    task test_rounding();
      int flavour;
      longint done_cycle_rounding;
      int unsigned counts [7];
      string names [7];

      power_up();
      configure(2, 16'h8000, 8'h00);
      for (int e = 0; e < 8; e++) begin
        flavour = (e < 4) ? 1 : (e < 6) ? 2 : 0;
        fill_rounding(flavour);
        load_links(engine_bit(e), 0, 256);
        load_r(engine_bit(e), 0, 256);
      end
      wait_quiet();

      irq_seen = 0;
      send_run();
      finish_run_wait(done_cycle_rounding);
      check_status_after_runs();
      unload_all();
      wait_quiet();

      counts = '{ksap_engine_model::ties_even_positive, ksap_engine_model::ties_odd_positive,
                 ksap_engine_model::ties_even_negative, ksap_engine_model::ties_odd_negative,
                 ksap_engine_model::beside_tie_negative, ksap_engine_model::carries_raised,
                 ksap_engine_model::carries_at_127};
      names = '{"ties_even_positive", "ties_odd_positive", "ties_even_negative", "ties_odd_negative",
                "beside_tie_negative", "carries_raised", "carries_at_127"};
      for (int i = 0; i < 7; i++) begin
        $display("FIGURE rounding_%s %0d", names[i], counts[i]);
        if (counts[i] == 0)
          fail($sformatf("rounding: no %s in the run", names[i]));
      end
    endtask

    // E_ref against the r that the block holds. Each RUN is judged in double precision against
    // the exact MR step, because a model that follows the same E_ref rule agrees with the design
    // to the bit.

    localparam logic [15:0] KAPPA_REFERENCE = 16'h2EE0;
    localparam real SHARE_LEAST = 0.98;

    logic [1151:0] start_link [256];
    logic [383:0] start_r [8][256];
    logic [7:0] start_e [8][256];
    real psi_re [256][12];
    real psi_im [256][12];
    real dpsi_re [256][12];
    real dpsi_im [256][12];
    int gamma_re [4][4][4];
    int gamma_im [4][4][4];

    // DeGrand-Rossi gamma matrices, each with one entry a row
    function void set_gamma();
      foreach (gamma_re[mu, a, b]) begin
        gamma_re[mu][a][b] = 0;
        gamma_im[mu][a][b] = 0;
      end
      gamma_im[0][0][3] = 1;
      gamma_im[0][1][2] = 1;
      gamma_im[0][2][1] = -1;
      gamma_im[0][3][0] = -1;
      gamma_re[1][0][3] = -1;
      gamma_re[1][1][2] = 1;
      gamma_re[1][2][1] = 1;
      gamma_re[1][3][0] = -1;
      gamma_im[2][0][2] = 1;
      gamma_im[2][1][3] = -1;
      gamma_im[2][2][0] = -1;
      gamma_im[2][3][1] = 1;
      gamma_re[3][0][2] = 1;
      gamma_re[3][1][3] = 1;
      gamma_re[3][2][0] = 1;
      gamma_re[3][3][1] = 1;

      // each squares to one
      for (int mu = 0; mu < 4; mu++)
        for (int a = 0; a < 4; a++)
          for (int c = 0; c < 4; c++) begin
            int square_re;
            int square_im;
            square_re = 0;
            square_im = 0;
            for (int b = 0; b < 4; b++) begin
              square_re += gamma_re[mu][a][b] * gamma_re[mu][b][c] - gamma_im[mu][a][b] * gamma_im[mu][b][c];
              square_im += gamma_re[mu][a][b] * gamma_im[mu][b][c] + gamma_im[mu][a][b] * gamma_re[mu][b][c];
            end
            if (square_re != (a == c ? 1 : 0) || square_im != 0)
              fail($sformatf("gamma_%0d does not square to one", mu));
          end
    endfunction

    function real fraction(logic [15:0] m);
      return real'($signed(m)) / 32768.0;
    endfunction

    function void spinor_values(logic [383:0] mant, logic [7:0] exponent, output real re [12], output real im [12]);
      real scale;
      scale = 2.0 ** (real'($signed(exponent)));
      for (int v = 0; v < 12; v++) begin
        re[v] = fraction(mant[32*v +: 16]) * scale;
        im[v] = fraction(mant[32*v+16 +: 16]) * scale;
      end
    endfunction

    function int step_site(int s, int mu, int step);
      int coordinate;
      coordinate = (s >> (2 * mu)) & 3;
      if (coordinate + step < 0 || coordinate + step > 3)
        return -1;
      return s + step * (1 << (2 * mu));
    endfunction

    // (1 + sg gamma_mu) U psi(source), with U the link of link_site or its conjugate transpose
    function void hop(int source, int link_site, int mu, int sg, bit adjoint, inout real h_re [12], inout real h_im [12]);
      real u_re [3][3];
      real u_im [3][3];
      real g_re [4][3];
      real g_im [4][3];
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) begin
          u_re[i][j] = fraction(start_link[link_site][288*mu + 32*(3*i+j) +: 16]);
          u_im[i][j] = fraction(start_link[link_site][288*mu + 32*(3*i+j) + 16 +: 16]);
        end
      for (int a = 0; a < 4; a++)
        for (int i = 0; i < 3; i++) begin
          g_re[a][i] = 0.0;
          g_im[a][i] = 0.0;
          for (int j = 0; j < 3; j++) begin
            real m_re;
            real m_im;
            m_re = adjoint ? u_re[j][i] : u_re[i][j];
            m_im = adjoint ? -u_im[j][i] : u_im[i][j];
            g_re[a][i] += m_re * psi_re[source][3*a+j] - m_im * psi_im[source][3*a+j];
            g_im[a][i] += m_re * psi_im[source][3*a+j] + m_im * psi_re[source][3*a+j];
          end
        end
      for (int a = 0; a < 4; a++)
        for (int i = 0; i < 3; i++) begin
          h_re[3*a+i] += g_re[a][i];
          h_im[3*a+i] += g_im[a][i];
          for (int b = 0; b < 4; b++) begin
            h_re[3*a+i] += sg * (gamma_re[mu][a][b] * g_re[b][i] - gamma_im[mu][a][b] * g_im[b][i]);
            h_im[3*a+i] += sg * (gamma_re[mu][a][b] * g_im[b][i] + gamma_im[mu][a][b] * g_re[b][i]);
          end
        end
    endfunction

    // D psi = psi - kappa H, for the r held in start_r and start_e of one engine
    function void apply_operator(int engine, logic [15:0] kappa);
      real re [12];
      real im [12];
      real k;
      k = fraction(kappa);
      for (int s = 0; s < 256; s++) begin
        spinor_values(start_r[engine][s], start_e[engine][s], re, im);
        psi_re[s] = re;
        psi_im[s] = im;
      end
      for (int s = 0; s < 256; s++) begin
        real h_re [12];
        real h_im [12];
        int source;
        foreach (h_re[v]) begin
          h_re[v] = 0.0;
          h_im[v] = 0.0;
        end
        for (int mu = 0; mu < 4; mu++) begin
          source = step_site(s, mu, 1);
          if (source >= 0)
            hop(source, s, mu, -1, 0, h_re, h_im);
          source = step_site(s, mu, -1);
          if (source >= 0)
            hop(source, source, mu, 1, 1, h_re, h_im);
        end
        for (int v = 0; v < 12; v++) begin
          dpsi_re[s][v] = psi_re[s][v] - k * h_re[v];
          dpsi_im[s][v] = psi_im[s][v] - k * h_im[v];
        end
      end
    endfunction

    function void keep_start(logic [7:0] engines);
      for (int e = 0; e < 8; e++)
        if (engines[e])
          for (int s = 0; s < 256; s++) begin
            start_r[e][s] = r_buffer[s];
            start_e[e][s] = e_buffer[s];
          end
    endfunction

    // The exact step removes |<Dr0,r0>|^2 / |Dr0|^2 of |r0|^2. A step at the specification's
    // precision falls short of that by parts in 10^4, since a relative error d in the 16-bit
    // alpha costs d^2 of the removal and rescaling costs about one LSB a site, so a share under
    // SHARE_LEAST is a fault.
    task judge_run(logic [7:0] engines, string label);
      logic [31:0] zero_norm;
      read_reg(REG_ZERO_NORM, zero_norm);
      for (int e = 0; e < 8; e++)
        if (engines[e]) begin
          real norm_r0;
          real norm_r1;
          real norm_dr;
          real dot_re;
          real dot_im;
          real exact;
          real removed;
          real share;
          real re [12];
          real im [12];
          apply_operator(e, KAPPA_REFERENCE);
          norm_r0 = 0.0;
          norm_dr = 0.0;
          dot_re = 0.0;
          dot_im = 0.0;
          norm_r1 = 0.0;
          for (int s = 0; s < 256; s++)
            for (int v = 0; v < 12; v++) begin
              norm_r0 += psi_re[s][v] ** 2 + psi_im[s][v] ** 2;
              norm_dr += dpsi_re[s][v] ** 2 + dpsi_im[s][v] ** 2;
              dot_re += dpsi_re[s][v] * psi_re[s][v] + dpsi_im[s][v] * psi_im[s][v];
              dot_im += dpsi_re[s][v] * psi_im[s][v] - dpsi_im[s][v] * psi_re[s][v];
            end
          for (int s = 0; s < 256; s++) begin
            spinor_values(unloaded_r[e][s], unloaded_e_r[e][s], re, im);
            for (int v = 0; v < 12; v++)
              norm_r1 += re[v] ** 2 + im[v] ** 2;
          end
          exact = (dot_re ** 2 + dot_im ** 2) / norm_dr;
          removed = norm_r0 - norm_r1;
          share = removed / exact;
          $display("reference_exponent: %s u_engine%0d: |r0|^2 %.6e, exact step removes %.4f of it, design %.4f, share %.5f, ZERO_NORM %b",
                   label, e, norm_r0, exact / norm_r0, removed / norm_r0, share, zero_norm[e]);
          if (zero_norm[e])
            fail($sformatf("%s u_engine%0d set ZERO_NORM", label, e));
          if (!(share >= SHARE_LEAST))
            fail($sformatf("%s u_engine%0d removed %.5f of the exact MR step's reduction of |r|^2, under %.2f",
                           label, e, share, SHARE_LEAST));
        end
    endtask

    function int largest_unloaded_exponent(int engine);
      int largest;
      largest = -128;
      for (int s = 0; s < 256; s++)
        if (int'($signed(unloaded_e_r[engine][s])) > largest)
          largest = int'($signed(unloaded_e_r[engine][s]));
      return largest;
    endfunction

    function void fill_reference_r(int low, int high);
      for (int s = 0; s < 256; s++) begin
        for (int i = 0; i < 24; i++)
          r_buffer[s][16*i +: 16] = 16'(rng32());
        e_buffer[s] = 8'(rng_range(low, high));
      end
    endfunction

    task unload_engines(logic [7:0] engines);
      for (int e = 0; e < 8; e++)
        if (engines[e]) begin
          unload(1, e, 0, 256);
          unload(0, e, 0, 256);
        end
      wait_quiet();
    endtask

    // u_engine0 is the control at gaps of 0, u_engine1 to 3 take gaps of 7 to 9, and
    // u_engine4 to 7 keep r through a core reset
    task test_reference_exponent();
      int gap;
      int largest;

      set_gamma();
      power_up();
      configure(1, KAPPA_REFERENCE, 8'hF0);

      for (int s = 0; s < 256; s++)
        for (int i = 0; i < 72; i++)
          link_buffer[s][16*i +: 16] = 16'(rng_range(-4096, 4095));
      start_link = link_buffer;
      load_links(8'hFF, 0, 256);

      fill_reference_r(10, 10);
      keep_start(8'h01);
      load_r(8'h01, 0, 256);
      for (int e = 1; e < 4; e++) begin
        fill_reference_r(8, 12);
        keep_start(engine_bit(e));
        load_r(engine_bit(e), 0, 256);
      end
      for (int e = 4; e < 8; e++) begin
        fill_reference_r(0, 1);
        keep_start(engine_bit(e));
        load_r(engine_bit(e), 0, 256);
      end
      wait_quiet();

      // fresh loads, so E_ref fits the block
      run_and_wait();
      check_status_after_runs();
      unload_engines(8'h0F);
      judge_run(8'h0F, "first RUN");

      // LOAD_R at a smaller scale than the last residual
      for (int e = 0; e < 4; e++) begin
        gap = (e == 0) ? 0 : e + 6;
        largest = largest_unloaded_exponent(e);
        fill_reference_r(largest - gap - 4, largest - gap);
        $display("reference_exponent: u_engine%0d reloaded with r exponents %0d to %0d, %0d below the last residual's largest",
                 e, largest - gap - 4, largest - gap, gap);
        keep_start(engine_bit(e));
        load_r(engine_bit(e), 0, 256);
      end
      write_ok(REG_COLOUR_MASK, 32'h0F);
      run_and_wait();
      check_status_after_runs();
      unload_engines(8'h0F);
      judge_run(8'h0F, "RUN after LOAD_R");

      // r kept through a core reset
      core_reset(32);
      after_core_reset();
      configure(1, KAPPA_REFERENCE, 8'h0F);
      run_and_wait();
      check_status_after_runs();
      unload_engines(8'hF0);
      judge_run(8'hF0, "RUN after the core reset");
    endtask

    task run_test();
      case (test_name)
        "rounding": test_rounding();
        "reference_exponent": test_reference_exponent();
        "workload": test_workload();
        "random": test_random();
        "edges": test_edges();
        "results": test_results();
        "ordering": test_ordering();
        "zero": test_zero();
        "apb": test_apb();
        "reset": test_reset();
        "reset_cdc": test_reset_cdc();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
