diff -ruN -x __pycache__ a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py	2026-12-26 04:28:13.955593677 +0000
+++ b/model/stimulus.py	2026-12-26 04:28:18.771864185 +0000
@@ -6,6 +6,8 @@
 from bodkin_model import SITES, decode, grow_cap, latency_cycles, pacing_interval
 
 ID_VALUE = 0xB0DC0A01
+# ID of each stepping: bits 15:8 name it, 0x0A for A and 0x0B for B
+ID_VALUES = {"A": ID_VALUE, "B": 0xB0DC0B01}
 MASK32 = 0xFFFFFFFF
 MASK64 = (1 << 64) - 1
 MASK128 = (1 << 128) - 1
@@ -263,7 +265,7 @@
 
     def read(self, address):
         if address == 0x0000:
-            return ID_VALUE
+            return ID_VALUES[self.stepping]
         if address == 0x0001:
             return self.param
         if address == 0x0002:
diff -ruN -x __pycache__ a/model/tests/test_stepping.py b/model/tests/test_stepping.py
--- a/model/tests/test_stepping.py	2026-12-26 04:28:13.956214602 +0000
+++ b/model/tests/test_stepping.py	2026-12-26 04:28:21.552104121 +0000
@@ -161,3 +161,10 @@
     latencies = [[latency_cycles(entry.result, 32)[1] for entry in stream.decodes] for stream in (first, second)]
     assert all(b <= a for a, b in zip(*latencies))
     assert max(latencies[1]) < max(latencies[0]) and sum(latencies[1]) < sum(latencies[0])
+
+
+def test_id_names_the_stepping():
+    # ID bits 15:8 name the stepping, and the two values are one bit apart
+    first, second = (stimulus.Block(32, stepping).read(0x0000) for stepping in ("A", "B"))
+    assert (first, second) == (0xB0DC0A01, 0xB0DC0B01)
+    assert bin(first ^ second).count("1") == 1
diff -ruN -x __pycache__ a/rtl/bodkin_regs.sv b/rtl/bodkin_regs.sv
--- a/rtl/bodkin_regs.sv	2026-12-26 04:28:13.953110459 +0000
+++ b/rtl/bodkin_regs.sv	2026-12-26 04:28:18.772916359 +0000
@@ -54,7 +54,8 @@
 );
 
   // Identity and parameters
-  localparam logic [31:0] BLOCK_ID = 32'hB0DC_0A01;
+  // ID bits 15:8 name the stepping, 0x0A for A and 0x0B for B, one bit apart.
+  localparam logic [31:0] BLOCK_ID = 32'hB0DC_0B01;
   localparam int GROW_CAP = 220 - ELIM_ROWS - (ELIM_ROWS + 5) / 6;
   localparam int PACING_INTERVAL = 224 - (ELIM_ROWS + 5) / 6;
   localparam logic [31:0] PARAM_VALUE = {16'(PACING_INTERVAL), 8'(GROW_CAP), 8'(ELIM_ROWS)};
diff -ruN -x __pycache__ a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 04:28:13.955307070 +0000
+++ b/tb/README.rst	2026-12-26 04:28:31.695882029 +0000
@@ -15,6 +15,10 @@
 array ran and its column count. ``python3 model/gen_cases.py --elim-rows 32
 --stepping B`` writes all three files.
 
+The B stepping's ``ID`` reads 0xB0DC0B01 (bits 15:8 name the stepping, 0x0B),
+both in the model's cases and in the bench's own reads of ``ID``; the A bench
+keeps 0xB0DC0A01.
+
 Running it
 ----------
 
diff -ruN -x __pycache__ a/tb/bodkin_tb.sv b/tb/bodkin_tb.sv
--- a/tb/bodkin_tb.sv	2026-12-26 04:28:13.955389114 +0000
+++ b/tb/bodkin_tb.sv	2026-12-26 04:28:14.165918648 +0000
@@ -10,7 +10,7 @@
   localparam int SCATTER_CYCLES = (ELIM_ROWS + 5) / 6;
   localparam int GROW_CAP = 220 - ELIM_ROWS - SCATTER_CYCLES;
   localparam int PACING = 224 - SCATTER_CYCLES;
-  localparam logic [31:0] ID_VALUE = 32'hB0DC_0A01;
+  localparam logic [31:0] ID_VALUE = 32'hB0DC_0B01;
   localparam logic [31:0] PARAM_VALUE = {16'(PACING), 8'(GROW_CAP), 8'(ELIM_ROWS)};
   localparam int LATENCY_LIMIT = 240;
   localparam int BASIS_CYCLE_LIMIT = 128;
diff -ruN -x __pycache__ a/tests/cases/array/stim.hex b/tests/cases/array/stim.hex
--- a/tests/cases/array/stim.hex	2026-12-26 04:28:13.956725130 +0000
+++ b/tests/cases/array/stim.hex	2026-12-26 04:28:21.869821168 +0000
@@ -1,5 +1,5 @@
 000000000000000000000000000000000370
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000110100000060
 010000000000000000000000110700000000
diff -ruN -x __pycache__ a/tests/cases/burst/stim.hex b/tests/cases/burst/stim.hex
--- a/tests/cases/burst/stim.hex	2026-12-26 04:28:13.957653441 +0000
+++ b/tests/cases/burst/stim.hex	2026-12-26 04:28:22.178730939 +0000
@@ -1,5 +1,5 @@
 0000000000000000000000000000000001f2
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000110100000060
 010000000000000000000000110700000000
diff -ruN -x __pycache__ a/tests/cases/config/stim.hex b/tests/cases/config/stim.hex
--- a/tests/cases/config/stim.hex	2026-12-26 04:28:13.958060805 +0000
+++ b/tests/cases/config/stim.hex	2026-12-26 04:28:22.550041085 +0000
@@ -1,5 +1,5 @@
 0000000000000000000000000000000006ea
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000110100000060
 010000000000000000000000110700000000
diff -ruN -x __pycache__ a/tests/cases/dense/stim.hex b/tests/cases/dense/stim.hex
--- a/tests/cases/dense/stim.hex	2026-12-26 04:28:13.958411022 +0000
+++ b/tests/cases/dense/stim.hex	2026-12-26 04:28:23.152065087 +0000
@@ -1,5 +1,5 @@
 0000000000000000000000000000000006fb
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 0100000000000000000000001020000000c0
 010000000000000000000000102700000000
diff -ruN -x __pycache__ a/tests/cases/fallback_flag/stim.hex b/tests/cases/fallback_flag/stim.hex
--- a/tests/cases/fallback_flag/stim.hex	2026-12-26 04:28:13.957272397 +0000
+++ b/tests/cases/fallback_flag/stim.hex	2026-12-26 04:28:23.427640939 +0000
@@ -1,5 +1,5 @@
 0000000000000000000000000000000000ae
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000100000000005
 010000000000000000000000100700000000
diff -ruN -x __pycache__ a/tests/cases/malformed/stim.hex b/tests/cases/malformed/stim.hex
--- a/tests/cases/malformed/stim.hex	2026-12-26 04:28:13.958764576 +0000
+++ b/tests/cases/malformed/stim.hex	2026-12-26 04:28:23.721607278 +0000
@@ -1,5 +1,5 @@
 0000000000000000000000000000000001ea
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000110100000060
 010000000000000000000000110700000000
diff -ruN -x __pycache__ a/tests/cases/registers/stim.hex b/tests/cases/registers/stim.hex
--- a/tests/cases/registers/stim.hex	2026-12-26 04:28:13.958979399 +0000
+++ b/tests/cases/registers/stim.hex	2026-12-26 04:28:23.989957636 +0000
@@ -1,8 +1,8 @@
 000000000000000000000000000000000195
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 0100000000000000000000000000ffffffff
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 0100000000000000000000000001ffffffff
 020000000000000000000000000100dab620
 0100000000000000000000000004ffffffff
diff -ruN -x __pycache__ a/tests/cases/stall/stim.hex b/tests/cases/stall/stim.hex
--- a/tests/cases/stall/stim.hex	2026-12-26 04:28:13.959236221 +0000
+++ b/tests/cases/stall/stim.hex	2026-12-26 04:28:24.307652807 +0000
@@ -1,5 +1,5 @@
 0000000000000000000000000000000002b9
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000110100000060
 010000000000000000000000110700000000
diff -ruN -x __pycache__ a/tests/cases/stop_term/stim.hex b/tests/cases/stop_term/stim.hex
--- a/tests/cases/stop_term/stim.hex	2026-12-26 04:28:13.959823522 +0000
+++ b/tests/cases/stop_term/stim.hex	2026-12-26 04:28:25.474862579 +0000
@@ -1,5 +1,5 @@
 000000000000000000000000000000000147
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000100000000003
 010000000000000000000000100700000000
diff -ruN -x __pycache__ a/tests/cases/workload/stim.hex b/tests/cases/workload/stim.hex
--- a/tests/cases/workload/stim.hex	2026-12-26 04:28:13.959514833 +0000
+++ b/tests/cases/workload/stim.hex	2026-12-26 04:28:25.822880973 +0000
@@ -1,5 +1,5 @@
 0000000000000000000000000000000005a8
-0200000000000000000000000000b0dc0a01
+0200000000000000000000000000b0dc0b01
 020000000000000000000000000100dab620
 010000000000000000000000100000000006
 010000000000000000000000100700000000
