--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "ppm_demapper",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/bit_synchronizer.sv",
-    "rtl/reset_synchronizer.sv",
-    "rtl/sram_256x32.sv",
-    "rtl/slot_input.sv",
-    "rtl/flux_estimator.sv",
-    "rtl/kernel_fetch.sv",
-    "rtl/correlator.sv",
-    "rtl/trellis.sv",
-    "rtl/survivor_memory.sv",
-    "rtl/traceback.sv",
-    "rtl/decision_link.sv",
-    "rtl/ahb_slave.sv",
-    "rtl/host_bridge.sv",
-    "rtl/control_registers.sv",
-    "rtl/ppm_demapper.sv"
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/bit_synchronizer.sv",
+    "build/eco/src/rtl/reset_synchronizer.sv",
+    "build/eco/src/rtl/sram_256x32.sv",
+    "build/eco/src/rtl/slot_input.sv",
+    "build/eco/src/rtl/flux_estimator.sv",
+    "build/eco/src/rtl/kernel_fetch.sv",
+    "build/eco/src/rtl/correlator.sv",
+    "build/eco/src/rtl/trellis.sv",
+    "build/eco/src/rtl/survivor_memory.sv",
+    "build/eco/src/rtl/traceback.sv",
+    "build/eco/src/rtl/decision_link.sv",
+    "build/eco/src/rtl/ahb_slave.sv",
+    "build/eco/src/rtl/host_bridge.sv",
+    "build/eco/src/rtl/control_registers.sv",
+    "build/eco/src/rtl/ppm_demapper.sv"
   ],
   "inc": [],
   "clocks": [
@@ -46,8 +46,8 @@
   "bench": {
     "top": "ppm_demapper_tb",
     "files": [
-      "model/ppm_model.sv",
-      "tb/ppm_demapper_tb.sv"
+      "build/eco/src/model/ppm_model.sv",
+      "build/eco/src/tb/ppm_demapper_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -68,7 +68,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/ppm_model.sv",
+  "model": "build/eco/src/model/ppm_model.sv",
   "macros": [
     "sky130_sram_1kbyte_1rw1r_32x256_8"
   ],
