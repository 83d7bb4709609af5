Round r and Dr to nearest even when they are rescaled, and keep truncation for x.

--- a/rtl/ksap_rescale.sv
+++ b/rtl/ksap_rescale.sv
@@ -84,6 +84,9 @@
 
   // exponent stage
   logic [5:0]              low;
+  logic                    rounding;
+  logic [31:0]             carry_at;
+  logic                    carry;
   logic signed [7:0]       k_q;
   logic signed [7:0]       threshold_q;
   logic signed [7:0]       e_q;
@@ -96,20 +99,33 @@
   logic                    use_b;
   logic [3:0]              slot_a;
   logic [3:0]              slot_b;
+  logic [39:0]             below_half;
 
   function automatic logic [15:0] shift_value(logic [39:0] value, logic signed [7:0] k,
-                                                logic signed [7:0] threshold);
-    logic signed [55:0] wide;
+                                                logic signed [7:0] threshold, logic round,
+                                                logic [39:0] below);
+    logic signed [56:0] wide;
     logic signed [8:0]  count;
+    logic [16:0]        shifted;
+    logic               up;
+    logic               overflow;
     logic [15:0]        result;
     count = 9'(k) + 9'sd16;
-    wide = {value, 16'd0};
+    wide = {value, 17'd0};
     if (count < 0) begin
-      result = 16'd0;
+      shifted = 17'd0;
     end else begin
-      result = 16'(wide >>> count);
+      shifted = 17'(wide >>> count);
     end
-    if (value != 40'd0 && signed'(9'(sign_bits40(value))) < 9'(threshold)) begin
+
+    // nearest even: shifted[0] is the half bit, below marks the bits under it
+    up = round && shifted[0] && (shifted[1] || (value & below) != 40'd0);
+    result = shifted[16:1] + 16'(up);
+
+    // A positive value that rounds up to 2^15 saturates, which happens only at exponent 127.
+    // It is 0x7fff with the half bit set, so the test needs no increment.
+    overflow = round && !value[39] && &shifted[15:0];
+    if ((value != 40'd0 && signed'(9'(sign_bits40(value))) < 9'(threshold)) || overflow) begin
       result = value[39] ? 16'h8000 : 16'h7fff;
     end
     return result;
@@ -226,23 +242,50 @@
     end
   end
 
+  // r and Dr round to nearest even, x truncates
+  assign rounding = kind != JOB_X;
+
+  // Rounding carries out of 0x7fff only for a positive value with the fewest sign bits whose
+  // next 16 bits are all ones. The test is made on the bank for every sign-bit count at once,
+  // beside the count itself, so that low only picks one flag.
+  always_comb begin
+    carry_at = '0;
+    for (int count = 0; count < 24; count++) begin
+      for (int v = 0; v < 12; v++) begin
+        for (int part = 0; part < 2; part++) begin
+          if (!bank[v][part][39] && &bank[v][part][38 - count -: 16]) begin
+            carry_at[count] = 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  assign carry = rounding && !low[5] && carry_at[low[4:0]];
+
+  // Each case takes its k, threshold (24 - k) and e straight from base and low, so that the
+  // carry only selects among them. The clamps act on e = base - 15 + (24 - low).
   always_ff @(posedge clk) begin
     if (x2) begin
-      logic signed [9:0] k;
       logic signed [9:0] e;
-      k = 10'sd24 - 10'(low);
-      e = base - 10'sd15 + k;
+      e = base + 10'sd9 - 10'(low);
       if (e < -10'sd128) begin
-        k = k + (-10'sd128 - e);
-        e = -10'sd128;
-      end
-      if (e > 10'sd127) begin
-        k = k - (e - 10'sd127);
-        e = 10'sd127;
+        k_q <= 8'(-10'sd113 - base);
+        threshold_q <= 8'(base + 10'sd137);
+        e_q <= -8'sd128;
+      end else if (e > 10'sd127) begin
+        k_q <= 8'(10'sd142 - base);
+        threshold_q <= 8'(base - 10'sd118);
+        e_q <= 8'sd127;
+      end else if (carry && e != 10'sd127) begin
+        k_q <= 8'(10'sd25 - 10'(low));
+        threshold_q <= 8'(10'(low) - 10'sd1);
+        e_q <= 8'(e + 10'sd1);
+      end else begin
+        k_q <= 8'(10'sd24 - 10'(low));
+        threshold_q <= 8'(low);
+        e_q <= 8'(e);
       end
-      k_q <= 8'(k);
-      threshold_q <= 8'(10'sd24 - k);
-      e_q <= 8'(e);
     end
   end
 
@@ -254,9 +297,15 @@
 
   // shift stage, unit a on entry 0 and unit b on entry 1
   always_comb begin
+    for (int j = 0; j < 40; j++) begin
+      below_half[j] = k_q > signed'(8'(j + 1));
+    end
+  end
+
+  always_comb begin
     for (int part = 0; part < 2; part++) begin
-      unit_a[part] = shift_value(bank[0][part], k_q, threshold_q);
-      unit_b[part] = shift_value(bank[1][part], k_q, threshold_q);
+      unit_a[part] = shift_value(bank[0][part], k_q, threshold_q, rounding, below_half);
+      unit_b[part] = shift_value(bank[1][part], k_q, threshold_q, rounding, below_half);
     end
   end
 
