--- a/design.json
+++ b/design.json
@@ -37,7 +37,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=registers", "+test=malformed", "+test=frames", "+test=gains", "+test=disparity", "+test=backpressure", "+test=resets_alone", "+test=resets_rows", "+test=resets_registers", "+test=test_mode"]
+    "plusargs": ["+test=workload", "+test=registers", "+test=malformed", "+test=frames", "+test=gains", "+test=disparity", "+test=backpressure", "+test=resets_alone", "+test=resets_rows", "+test=resets_registers", "+test=test_mode", "+test=saturate"]
   },
   "spec": "doc/specification.rst",
   "model": "model/pdaf_model.py",
