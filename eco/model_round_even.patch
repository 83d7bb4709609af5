Rescale r and Dr in the reference model by round to nearest, ties to even, from its start,
and count the rounding events that the bench reports: ties on even and odd mantissas of
each sign, negative values one unit beside a tie, carries that raise the exponent and
carries at exponent 127.

--- a/model/ksap_model.sv
+++ b/model/ksap_model.sv
@@ -30,8 +30,17 @@
     int               alpha_e;
     bit               alpha_zero;
 
+    // rounding events of the rescaled r and Dr in every model, for the bench's report
+    static int unsigned ties_even_positive;
+    static int unsigned ties_odd_positive;
+    static int unsigned ties_even_negative;
+    static int unsigned ties_odd_negative;
+    static int unsigned beside_tie_negative;
+    static int unsigned carries_raised;
+    static int unsigned carries_at_127;
+
     function new();
-      round_even = 0;
+      round_even = 1;
       dot_offset = 14;
       reset();
     endfunction
@@ -161,6 +170,7 @@
       int low;
       int k;
       bit carry;
+      bit raised;
 
       // exponent stage
       low = 39;
@@ -186,7 +196,8 @@
         for (int i = 0; i < 24; i++)
           if (shift_mantissa(value[i], k, 1) >= 32768)
             carry = 1;
-        if (carry && e < 127) begin
+        raised = carry && e < 127;
+        if (raised) begin
           k = k + 1;
           e = e + 1;
         end
@@ -195,6 +206,39 @@
       // shift stage
       for (int i = 0; i < 24; i++)
         m[i] = saturate(shift_mantissa(value[i], k, round));
+      if (round)
+        count_rounding(value, k, carry, raised);
+    endfunction
+
+    // A tie leaves exactly half an LSB below the mantissa, and a value beside it one unit of
+    // the value more or less. A carry at exponent 127 saturates instead of raising it.
+    static function void count_rounding(input longint value [24], input int k, input bit carry, input bit raised);
+      longint q;
+      longint remainder;
+      longint half;
+      if (raised)
+        carries_raised++;
+      else if (carry)
+        carries_at_127++;
+      if (k <= 0 || k > 41)
+        return;
+      half = 64'sd1 <<< (k - 1);
+      for (int i = 0; i < 24; i++) begin
+        q = value[i] >>> k;
+        remainder = value[i] - (q <<< k);
+        if (remainder == half) begin
+          if (value[i] >= 0 && !q[0])
+            ties_even_positive++;
+          else if (value[i] >= 0)
+            ties_odd_positive++;
+          else if (!q[0])
+            ties_even_negative++;
+          else
+            ties_odd_negative++;
+        end
+        if (value[i] < 0 && k >= 2 && (remainder == half - 1 || remainder == half + 1))
+          beside_tie_negative++;
+      end
     endfunction
 
     function void rescale(input longint v [24], input int base, output bit [15:0] m [24], output int e);
