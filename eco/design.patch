--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=registers",
       "+test=backpressure +seed=1",
       "+test=backpressure +seed=2",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=timeout"
     ],
     "timescale": "1ns/1ps"
   },
