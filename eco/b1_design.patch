--- a/design.json
+++ b/design.json
@@ -63,14 +63,14 @@
       "+test=workload",
       "+test=cancel,sweep_reset,gain_64",
       "+test=stalls +seed=3",
-      "+test=framing,error_count,error_clear",
+      "+test=framing,error_count,error_clear,revision",
       "+test=core_reset",
-      "+test=reg_reset,cut_write",
+      "+test=reg_reset,cut_write,cut_request,cut_crossing",
       "+test=resets +seed=5",
       "+test=tie",
       "+test=commit,commit_write",
       "+test=cube_read,pair_capture,test_mode",
-      "+test=report_reset,reset_edges",
+      "+test=report_reset,reset_edges,reset_raise,reset_length",
       "+test=limits"
     ],
     "timescale": "1ns/1ps"
