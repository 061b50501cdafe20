--- a/rtl/reg_front.sv
+++ b/rtl/reg_front.sv
@@ -43,8 +43,10 @@
     end
 
     // held stable for the core while the request is up
+    // Nothing loads while the port is in reset, so a write that the reset cuts keeps
+    // the address and data that the core may still apply.
     always_ff @(posedge clk) begin
-        if (idle && reg_req) begin
+        if (idle && reg_req && rst_n) begin
             hold_write   <= reg_we;
             hold_address <= reg_addr;
             hold_data    <= reg_wdata;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -200,7 +200,7 @@
             16'h0002: register_data = {16'd0, frame};
             16'h0003: register_data = {29'd0, last_pens};
             16'h0004: register_data = {16'd0, framing_errors};
-            16'h0005: register_data = 32'd1;
+            16'h0005: register_data = 32'd2;
             [16'h0010:16'h0017]: register_data = {25'd0, staging_bins[address[2:0]]};
             [16'h0018:16'h001f]: register_data = {16'd0, staging_codes[address[2:0]]};
             16'h0020: register_data = staging_threshold;
