--- a/tb/prm_tb.sv
+++ b/tb/prm_tb.sv
@@ -56,7 +56,7 @@
   localparam logic [11:0] REG_UNDERFLOW_CYCLES = 12'h016;
   localparam logic [11:0] REG_BACKPRESSURE_CYCLES = 12'h017;
   localparam logic [11:0] REG_SLOT_CYCLES = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h5052_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5052_4D02;
 
   // Ports
 
@@ -259,7 +259,7 @@
       index_case(name);
       return;
     end
-    folder = {"tests/cases/", name};
+    folder = {"build/eco/src/tests/cases/", name};
     case_name = name;
     n_beats = -1;
     n_samples = -1;
@@ -1713,6 +1713,33 @@
       fail($sformatf("BACKPRESSURE_CYCLES %0d after long out_ready drops", backpressure_cycles));
   endtask
 
+  // The case holds pix_stripe_last over the whole last row of every stripe, with wrong row
+  // marks among them, so only the row marks may count in MARK_ERRORS.
+  task automatic test_marks();
+    logic [31:0] data;
+    int wrong;
+    load_case("marks");
+    wrong = 0;
+    for (int beat = 0; beat < n_beats; beat++)
+      if (beat_mem[beat][64] != (beat % 64 == 63))
+        wrong++;
+    if (wrong != meta_mark_errors)
+      fail($sformatf("case marks: %0d wrong row marks, %0d mark errors in meta.txt", wrong, meta_mark_errors));
+    for (int stripe = 0; stripe < n_stripes; stripe++)
+      for (int beat = stripe_last_beat[stripe] - 63; beat < stripe_last_beat[stripe]; beat++)
+        if (!beat_mem[beat][65]) begin
+          fail($sformatf("case marks: stripe %0d does not hold pix_stripe_last over its last row", stripe));
+          break;
+        end
+    begin_pass();
+    pass_traffic();
+    finish_pass();
+
+    read_register(REG_ID, data);
+    if (data !== ID_VALUE)
+      fail($sformatf("ID reads %h", data));
+  endtask
+
   task automatic test_maps();
     bit ok;
     logic [31:0] status;
@@ -2199,7 +2226,7 @@
       "clamp_edge": test_clamp_edge();
       "short": test_short();
       "stalls": test_stalls();
-      "marks": run_pass("marks");
+      "marks": test_marks();
       "maps": test_maps();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
