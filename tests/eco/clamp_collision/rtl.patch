--- a/rtl/bf_psum_output.sv
+++ b/rtl/bf_psum_output.sv
@@ -20,6 +20,7 @@
   logic clamp;
   logic [2*SUM_WIDTH-1:0] data;
   logic data_clk;
+  logic collision;                                          // two partials were ready in one cycle
 
   // LANE SELECT
   always_comb begin
@@ -37,6 +38,16 @@
 
   assign any_ready = |ready;
 
+  // LANE COLLISION
+  // A cycle with two partials ready sets a sticky flag until reset, and every later partial is marked clamped.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      collision <= 1'b0;
+    end else if ((ready & (ready - 1'b1)) != '0) begin
+      collision <= 1'b1;
+    end
+  end
+
   // OUTPUT REGISTER
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -60,7 +71,7 @@
       psum_data <= '0;
     end else begin
       psum_lane <= lane;
-      psum_clamp <= clamp;
+      psum_clamp <= clamp | collision;
       psum_data <= data;
     end
   end
