diff --git a/rtl/uta_grant.sv b/rtl/uta_grant.sv
index 7162c81..290dfff 100644
--- a/rtl/uta_grant.sv
+++ b/rtl/uta_grant.sv
@@ -187,11 +187,27 @@ module uta_grant
 
   // Queue entries
   grant_t [DEPTH-1:0] entry;
+  logic   [DEPTH-1:0] aged;
+  logic   [7:0]       aged_arrival;
+
+  // The 8-bit arrival stamps wrap, and a grant can wait for the whole sweep. An entry
+  // that reaches an age of 64 cycles is therefore flagged as older than every header
+  // that can still search, and the flag takes the place of its stamp from then on.
+  assign aged_arrival = cycle - 8'd64;
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     logic   gclk;
     grant_t stored;
 
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        aged[i] <= 1'b0;
+      else if (push & (tail == index_t'(i)))
+        aged[i] <= 1'b0;
+      else if (valid[i] & (stored.arrival == aged_arrival))
+        aged[i] <= 1'b1;
+    end
+
     uta_clock_gate u_gate (
       .clk         (clk),
       .enable      (push & (tail == index_t'(i))),
@@ -221,6 +237,8 @@ module uta_grant
   logic [7:0]              advance_arrival;
   logic [7:0]              stay_age;
   logic [7:0]              advance_age;
+  logic                    stay_aged;
+  logic                    advance_aged;
   logic [DELAY_VALUES-1:0] stay_released;
   logic [DELAY_VALUES-1:0] advance_released;
   logic [DELAY_VALUES-1:0] released;
@@ -234,10 +252,12 @@ module uta_grant
   // against cycle + 1
   assign stay_age = cycle + 8'd1 - stay_arrival;
   assign advance_age = cycle + 8'd1 - advance_arrival;
+  assign stay_aged = (count != count_t'(0)) & aged[head];
+  assign advance_aged = (count != count_t'(1)) & aged[head_after];
 
   for (genvar d = 0; d < DELAY_VALUES; d++) begin : g_release
-    assign stay_released[d] = (stay_count != count_t'(0)) & (stay_age >= 8'(4 + d));
-    assign advance_released[d] = (advance_count != count_t'(0)) & (advance_age >= 8'(4 + d));
+    assign stay_released[d] = (stay_count != count_t'(0)) & (stay_aged | (stay_age >= 8'(4 + d)));
+    assign advance_released[d] = (advance_count != count_t'(0)) & (advance_aged | (advance_age >= 8'(4 + d)));
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -281,7 +301,7 @@ module uta_grant
       logic [7:0] lead;
 
       assign lead = search_arrival[c] - entry[i].arrival;
-      assign match[i] = valid[i] & (entry[i].llid == search_llid[c]) & (lead < 8'd128);
+      assign match[i] = valid[i] & (entry[i].llid == search_llid[c]) & (aged[i] | (lead < 8'd128));
     end
 
     assign recent = match & below_tail;
