--- a/rtl/frame_fill.sv
+++ b/rtl/frame_fill.sv
@@ -14,6 +14,7 @@
     output logic             copy_start,
     output logic             framing_error,
     output logic [15:0]      framing_errors,
+    input  logic             framing_clear,
     output logic [3:0]       fb_write,
     output logic [3:0][8:0]  fb_address,
     output logic [3:0][63:0] fb_data,
@@ -28,6 +29,7 @@
     logic        early_last;
     logic        missing_last;
     logic        complete;
+    logic        count_error;
     logic        busy_next;
     logic        write_q;
     logic [10:0] beat_q;
@@ -40,7 +42,8 @@
     assign missing_last = !dropping && !smp_last && final_beat;
     assign complete     = accept && !dropping && smp_last && final_beat && active_enable;
     assign busy_next    = complete || (busy && !summary_moved);
-    assign fill_active  = accept || write_q;
+    assign count_error  = accept && (early_last || missing_last);
+    assign fill_active  = accept || write_q || framing_clear;
 
     // stream handshake
     always_ff @(posedge clk or negedge rst_n) begin
@@ -56,9 +59,8 @@
     // beat count and framing, dropping up to the next smp_last after a reset
     always_ff @(posedge clk_fill or negedge rst_n) begin
         if (!rst_n) begin
-            aligned        <= 1'b0;
-            beat           <= 11'd0;
-            framing_errors <= 16'd0;
+            aligned <= 1'b0;
+            beat    <= 11'd0;
         end else if (accept) begin
             if (dropping) begin
                 aligned <= smp_last;
@@ -71,9 +73,18 @@
             end else begin
                 beat <= beat + 11'd1;
             end
-            if (early_last || missing_last) begin
-                framing_errors <= framing_errors + 16'd1;
-            end
+        end
+    end
+
+    // error count, saturating at 0xffff
+    // An error in the cycle of a clear is counted after it, so the count reads 1.
+    always_ff @(posedge clk_fill or negedge rst_n) begin
+        if (!rst_n) begin
+            framing_errors <= 16'd0;
+        end else if (framing_clear) begin
+            framing_errors <= {15'd0, count_error};
+        end else if (count_error && framing_errors != 16'hffff) begin
+            framing_errors <= framing_errors + 16'd1;
         end
     end
 
@@ -87,7 +98,7 @@
             write_q       <= accept && !dropping;
             copy_start    <= accept && !dropping && beat == 11'd0;
             window_end    <= complete;
-            framing_error <= accept && (early_last || missing_last);
+            framing_error <= count_error;
         end
     end
 
--- a/rtl/grillet.sv
+++ b/rtl/grillet.sv
@@ -134,6 +134,7 @@
     logic [15:0]      frame;
     logic [2:0]       last_pens;
     logic [15:0]      framing_errors;
+    logic             framing_clear;
     logic             cube_valid;
 
     // sample input
@@ -162,6 +163,7 @@
         .copy_start     (copy_start),
         .framing_error  (framing_error),
         .framing_errors (framing_errors),
+        .framing_clear  (framing_clear),
         .fb_write       (fill_write),
         .fb_address     (fill_address),
         .fb_data        (fill_data),
@@ -555,6 +557,7 @@
         .frame            (frame),
         .last_pens        (last_pens),
         .framing_errors   (framing_errors),
+        .framing_clear    (framing_clear),
         .cube_valid       (cube_valid),
         .copy_start       (copy_start),
         .config_active    (config_active),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -12,6 +12,7 @@
     input  logic [15:0]      frame,
     input  logic [2:0]       last_pens,
     input  logic [15:0]      framing_errors,
+    output logic             framing_clear,
     input  logic             cube_valid,
     input  logic             copy_start,
     output logic             config_active,
@@ -76,6 +77,9 @@
     assign pair_hit    = entry_q && pair_valid && pair_entry == entry;
     assign immediate   = hold_write || !cube_access || !cube_valid || pair_hit;
 
+    // a write to FRAMING_ERRORS clears it in the cycle in which it is performed
+    assign framing_clear = perform && hold_write && hold_address == 16'h0004;
+
     assign host_read    = (perform && !immediate) || (state == WAIT && request_seen);
     assign host_bank    = entry[1:0];
     assign host_address = entry[10:2];
@@ -196,6 +200,7 @@
             16'h0002: register_data = {16'd0, frame};
             16'h0003: register_data = {29'd0, last_pens};
             16'h0004: register_data = {16'd0, framing_errors};
+            16'h0005: register_data = 32'd1;
             [16'h0010:16'h0017]: register_data = {25'd0, staging_bins[address[2:0]]};
             [16'h0018:16'h001f]: register_data = {16'd0, staging_codes[address[2:0]]};
             16'h0020: register_data = staging_threshold;
