The bench checks the cluster against models that round r and Dr to nearest even, and gains
the run test=rounding: eight engines with tiny residuals, residuals at 0x7fff over sparse
links, and the same at exponent 127, solved for two iterations with kappa -1. The run
reports the rounding events that the models met and fails when one kind is missing.

--- a/tb/ksap_bench_pkg.sv
+++ b/tb/ksap_bench_pkg.sv
@@ -89,7 +89,7 @@
       run_started = '0;
       for (int e = 0; e < 8; e++) begin
         model[e] = new();
-        model[e].round_even = 0;
+        model[e].round_even = 1;
         for (int s = 0; s < 256; s++) begin
           link_known[e][s] = 0;
           r_known[e][s] = 0;
@@ -1723,8 +1723,69 @@
     endtask
 
 
+    // rounding: flavour 0 has tiny residuals, whose shift counts of 1 and 2 make ties
+    // common; 1 has a quarter of the residual values at 0x7fff over sparse links of one
+    // LSB, so that kappa -1 carries out of 0x7fff; 2 is 1 at exponent 127, where a carry
+    // saturates
+    function logic [1151:0] sparse_link_word();
+      logic [1151:0] word;
+      for (int i = 0; i < 72; i++)
+        word[16*i +: 16] = rng_below(6) == 0 ? 16'(rng_range(-1, 1)) : 16'd0;
+      return word;
+    endfunction
+
+    function void fill_rounding(int flavour);
+      for (int s = 0; s < 256; s++) begin
+        link_buffer[s] = (flavour == 0) ? random_link_word(0) : sparse_link_word();
+        r_buffer[s] = '0;
+        for (int i = 0; i < 24; i++)
+          if (flavour == 0)
+            r_buffer[s][16*i +: 16] = rng_percent(50) ? 16'(rng_range(-3, 3)) : 16'd0;
+          else
+            r_buffer[s][16*i +: 16] = rng_percent(25) ? 16'h7FFF - 16'(rng_below(2)) : 16'($signed(rng32()) >>> 16);
+        e_buffer[s] = (flavour == 2) ? 8'd127 : 8'(rng_range(-2, 2));
+      end
+    endfunction
+
+    task test_rounding();
+      int flavour;
+      longint done_cycle_rounding;
+      int unsigned counts [7];
+      string names [7];
+
+      power_up();
+      configure(2, 16'h8000, 8'h00);
+      for (int e = 0; e < 8; e++) begin
+        flavour = (e < 4) ? 1 : (e < 6) ? 2 : 0;
+        fill_rounding(flavour);
+        load_links(engine_bit(e), 0, 256);
+        load_r(engine_bit(e), 0, 256);
+      end
+      wait_quiet();
+
+      irq_seen = 0;
+      send_run();
+      finish_run_wait(done_cycle_rounding);
+      check_status_after_runs();
+      unload_all();
+      wait_quiet();
+
+      counts = '{ksap_engine_model::ties_even_positive, ksap_engine_model::ties_odd_positive,
+                 ksap_engine_model::ties_even_negative, ksap_engine_model::ties_odd_negative,
+                 ksap_engine_model::beside_tie_negative, ksap_engine_model::carries_raised,
+                 ksap_engine_model::carries_at_127};
+      names = '{"ties_even_positive", "ties_odd_positive", "ties_even_negative", "ties_odd_negative",
+                "beside_tie_negative", "carries_raised", "carries_at_127"};
+      for (int i = 0; i < 7; i++) begin
+        $display("FIGURE rounding_%s %0d", names[i], counts[i]);
+        if (counts[i] == 0)
+          fail($sformatf("rounding: no %s in the run", names[i]));
+      end
+    endtask
+
     task run_test();
       case (test_name)
+        "rounding": test_rounding();
         "workload": test_workload();
         "random": test_random();
         "edges": test_edges();
