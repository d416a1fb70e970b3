--- a/design.json
+++ b/design.json
@@ -89,7 +89,8 @@
       "+test=bist_banks",
       "+test=bist_fifo",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=steal_default"
     ]
   },
   "spec": "doc/plan.rst",
