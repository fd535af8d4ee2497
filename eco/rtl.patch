--- a/rtl/prm_input.v
+++ b/rtl/prm_input.v
@@ -128,7 +128,9 @@
     assign map_rd_word = beat_count;
 
     // Mark errors
-    wire marks_wrong = (pix_row_last ^ beat_last) | (pix_stripe_last & ~beat_last);
+    // From release 1.1, pix_stripe_last may be held over a stripe's whole last row, so it is
+    // not checked; only a row mark off beat 63, or missing on it, counts.
+    wire marks_wrong = pix_row_last ^ beat_last;
 
     always @(posedge clk)
         mark_err <= accept & marks_wrong;
--- a/rtl/prm_ring.v
+++ b/rtl/prm_ring.v
@@ -35,7 +35,8 @@
   output         ring_rst_seen
 );
 
-  localparam [31:0] BLOCK_ID = 32'h5052_4D01;
+  // Release 1.1
+  localparam [31:0] BLOCK_ID = 32'h5052_4D02;
 
   // ---------------------------------------------------------------- ring_clk domain
 
