--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -132,12 +132,10 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            served_q <= 1'b0;
-        end else begin
-            served_q <= served[1];
-        end
+    // No reset here, so the read data still loads when a core reset starts after the
+    // acknowledge has risen. That acknowledge may already be in the clk_reg synchronizer.
+    always_ff @(posedge clk) begin
+        served_q <= served[1];
     end
 
     always_ff @(posedge clk) begin
@@ -200,7 +198,7 @@
             16'h0002: register_data = {16'd0, frame};
             16'h0003: register_data = {29'd0, last_pens};
             16'h0004: register_data = {16'd0, framing_errors};
-            16'h0005: register_data = 32'd2;
+            16'h0005: register_data = 32'd3;
             [16'h0010:16'h0017]: register_data = {25'd0, staging_bins[address[2:0]]};
             [16'h0018:16'h001f]: register_data = {16'd0, staging_codes[address[2:0]]};
             16'h0020: register_data = staging_threshold;
