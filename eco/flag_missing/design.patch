Release 1.1, design description: the errors run also runs the test flag_missing, and the bench reads the
cases of revision 1.1 in eco/flag_missing/cases.
--- a/design.json
+++ b/design.json
@@ -68,14 +68,15 @@
       "tb"
     ],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "eco/flag_missing/cases"
     ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
       "+test=passthrough",
       "+test=regs",
-      "+test=errors",
+      "+test=errors,flag_missing",
       "+test=coreset_configs",
       "+test=reset_clk",
       "+test=reset_pclk",
