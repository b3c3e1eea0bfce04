Release 1.5: release 1.4's function at 1.25 GHz. The sources are release
1.4's patched sources; design.json names the grade's clock (0.800 ns)
and its constraints. Applied with patch -p1 to a copy of release 1.4's
patched sources under build/sg/src.

--- a/design.json
+++ b/design.json
@@ -1,29 +1,29 @@
 {
   "top": "kalonji_occ",
   "files": [
-    "build/dg/src/rtl/occ_pkg.sv",
-    "build/dg/src/rtl/occ_reset_sync.sv",
-    "build/dg/src/rtl/occ_clock_gate.sv",
-    "build/dg/src/rtl/occ_sram_256x128.sv",
-    "build/dg/src/rtl/occ_sram_256x64.sv",
-    "build/dg/src/rtl/occ_fill_in.sv",
-    "build/dg/src/rtl/occ_vec_fifo.sv",
-    "build/dg/src/rtl/occ_sched.sv",
-    "build/dg/src/rtl/occ_offset.sv",
-    "build/dg/src/rtl/occ_lane.sv",
-    "build/dg/src/rtl/occ_hfilter.sv",
-    "build/dg/src/rtl/occ_vfilter.sv",
-    "build/dg/src/rtl/occ_sad.sv",
-    "build/dg/src/rtl/occ_classify.sv",
-    "build/dg/src/rtl/occ_res_out.sv",
-    "build/dg/src/rtl/kalonji_occ.sv"
+    "build/sg/src/rtl/occ_pkg.sv",
+    "build/sg/src/rtl/occ_reset_sync.sv",
+    "build/sg/src/rtl/occ_clock_gate.sv",
+    "build/sg/src/rtl/occ_sram_256x128.sv",
+    "build/sg/src/rtl/occ_sram_256x64.sv",
+    "build/sg/src/rtl/occ_fill_in.sv",
+    "build/sg/src/rtl/occ_vec_fifo.sv",
+    "build/sg/src/rtl/occ_sched.sv",
+    "build/sg/src/rtl/occ_offset.sv",
+    "build/sg/src/rtl/occ_lane.sv",
+    "build/sg/src/rtl/occ_hfilter.sv",
+    "build/sg/src/rtl/occ_vfilter.sv",
+    "build/sg/src/rtl/occ_sad.sv",
+    "build/sg/src/rtl/occ_classify.sv",
+    "build/sg/src/rtl/occ_res_out.sv",
+    "build/sg/src/rtl/kalonji_occ.sv"
   ],
   "inc": [],
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.943,
-      "target_ns": 0.943
+      "period_ns": 0.8,
+      "target_ns": 0.8
     }
   ],
   "reset": {
@@ -34,31 +34,31 @@
   "bench": {
     "top": "kalonji_occ_tb",
     "files": [
-      "build/dg/src/tb/occ_tb_pkg.sv",
-      "build/dg/src/tb/kalonji_occ_tb.sv"
+      "build/sg/src/tb/occ_tb_pkg.sv",
+      "build/sg/src/tb/kalonji_occ_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/dg/src/tests/cases"
+      "build/sg/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +cases=build/dg/src/tests/cases/",
-      "+test=backpressure +seed=1 +cases=build/dg/src/tests/cases/",
-      "+test=one_lane +cases=build/dg/src/tests/cases/",
-      "+test=config +cases=build/dg/src/tests/cases/",
-      "+test=barriers +order=packet_first +cases=build/dg/src/tests/cases/",
-      "+test=barriers +order=mark_first +cases=build/dg/src/tests/cases/",
-      "+test=fifo +cases=build/dg/src/tests/cases/",
-      "+test=reset +seed=3 +cases=build/dg/src/tests/cases/",
-      "+test=filter +cases=build/dg/src/tests/cases/",
-      "+test=range +cases=build/dg/src/tests/cases/",
-      "+test=classify +cases=build/dg/src/tests/cases/",
-      "+test=random +seed=2 +cases=build/dg/src/tests/cases/"
+      "+test=workload +cases=build/sg/src/tests/cases/",
+      "+test=backpressure +seed=1 +cases=build/sg/src/tests/cases/",
+      "+test=one_lane +cases=build/sg/src/tests/cases/",
+      "+test=config +cases=build/sg/src/tests/cases/",
+      "+test=barriers +order=packet_first +cases=build/sg/src/tests/cases/",
+      "+test=barriers +order=mark_first +cases=build/sg/src/tests/cases/",
+      "+test=fifo +cases=build/sg/src/tests/cases/",
+      "+test=reset +seed=3 +cases=build/sg/src/tests/cases/",
+      "+test=filter +cases=build/sg/src/tests/cases/",
+      "+test=range +cases=build/sg/src/tests/cases/",
+      "+test=classify +cases=build/sg/src/tests/cases/",
+      "+test=random +seed=2 +cases=build/sg/src/tests/cases/"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/dg/src/model/occ_model.py",
+  "model": "build/sg/src/model/occ_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64"
@@ -67,7 +67,7 @@
   "flow": {
     "config": "flow/flow.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/func_sg.sdc"
     ]
   },
   "goal": {
