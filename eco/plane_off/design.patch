diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=tables",
       "+test=resets_core +verilator+rand+reset+2",
       "+test=resets_ctrl +verilator+rand+reset+2",
-      "+test=resets_both +verilator+rand+reset+2"
+      "+test=resets_both +verilator+rand+reset+2",
+      "+test=plane_off"
     ]
   },
   "spec": "doc/specification.rst",
