--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=workload",
       "+test=cancel,sweep_reset,gain_64",
       "+test=stalls +seed=3",
-      "+test=framing",
+      "+test=framing,error_count,error_clear",
       "+test=core_reset",
       "+test=reg_reset,cut_write",
       "+test=resets +seed=5",
