--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=cancel,sweep_reset,gain_64",
       "+test=stalls +seed=3",
       "+test=framing,error_count,error_clear,revision",
-      "+test=core_reset,held_request",
+      "+test=core_reset,held_request,cut_read",
       "+test=reg_reset,cut_write,cut_request,cut_crossing",
       "+test=resets +seed=5",
       "+test=tie",
