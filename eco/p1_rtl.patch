--- a/rtl/reg_front.sv
+++ b/rtl/reg_front.sv
@@ -28,6 +28,8 @@
 
     assign idle = !reg_ack && !request && !acknowledge_seen;
 
+    // The request falls as the acknowledge is taken, not with reg_req. A core reset after
+    // that finds nothing to perform again, and the core's acknowledge falls behind it.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             request <= 1'b0;
@@ -38,6 +40,7 @@
             request <= 1'b0;
             reg_ack <= 1'b0;
         end else if (request && acknowledge_seen) begin
+            request <= 1'b0;
             reg_ack <= 1'b1;
         end
     end
