--- a/model/prm_model.py
+++ b/model/prm_model.py
@@ -170,8 +170,9 @@
         result.beats += 1
 
         # marks
+        # pix_stripe_last off beat 63 is ignored, because it may be held over a stripe's last row.
         end_of_row = k == BEATS_PER_ROW - 1
-        if bool(row_last) != end_of_row or (stripe_last and not end_of_row):
+        if bool(row_last) != end_of_row:
             result.counters["mark_errors"] += 1
 
         # samples of this row
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -153,21 +153,30 @@
 
 def case_marks():
     rng = random.Random(1106)
-    beats = stripe(5, random_doses(rng)) + stripe(4, random_doses(rng))
+    beats = stripe(5, random_doses(rng)) + stripe(4, random_doses(rng)) + stripe(1, random_doses(rng))
 
     def mark(row, k, row_last, stripe_last):
         doses = beats[64 * row + k][0]
         beats[64 * row + k] = (doses, row_last, stripe_last)
 
+    # stripe mark held over the last row of every stripe
+    for row in (4, 8, 9):
+        for k in range(63):
+            mark(row, k, False, True)
+
+    # wrong row marks, in held rows too
     mark(0, 10, True, False)
     mark(1, 63, False, False)
     mark(2, 30, False, True)
     mark(3, 5, True, True)
+    mark(4, 20, True, True)
     mark(4, 63, False, True)
     for k in range(63):
         mark(7, k, True, False)
-    mark(8, 0, False, True)
-    return beats, drift_trace(9, (300, -500), 1106), [smooth_image(0.3, 0.35, 0.2)]
+    mark(8, 40, True, True)
+    mark(8, 41, True, True)
+    mark(9, 62, True, True)
+    return beats, drift_trace(10, (300, -500), 1106), [smooth_image(0.3, 0.35, 0.2)]
 
 
 def case_maps():
@@ -196,7 +205,7 @@
     "conflict": (case_conflict, "Beats landing on two and three rows of one parity, singly and back to back."),
     "clamp_edge": (case_clamp_edge, "Offsets and stage errors beyond 2 px on both axes and signs, edge columns and rows."),
     "short": (case_short, "Stripes of 1, 2 and 3 rows back to back."),
-    "marks": (case_marks, "Wrong row and stripe marks in two stripes."),
+    "marks": (case_marks, "Stripe mark held over the last row of each of three stripes, wrong row marks among them."),
     "maps": (case_maps, "Three stripes, each served by its own map image."),
     "overhang": (case_overhang, "Two stripes of 64 rows, doses 255, dy +0.5 px: row 0 of each stripe reads 128."),
     "small": (case_small, "One stripe of 6 rows of random data."),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -148,16 +148,35 @@
         self.assertEqual(result.outs[191][1:], (True, True))
 
     def test_marks(self):
+        # the stripe mark on beat 2 of row 2 is ignored, the three row marks count
         beats = one_stripe(3, lambda row, column: 1)
         beats[10] = (beats[10][0], True, False)
         beats[127] = (beats[127][0], False, False)
         beats[130] = (beats[130][0], False, True)
         beats[191] = (beats[191][0], False, True)
         result = model.run(beats, [ZERO] * 3, [[ZERO] * 512])
-        self.assertEqual(result.counters["mark_errors"], 4)
+        self.assertEqual(result.counters["mark_errors"], 3)
         self.assertEqual(result.stripes, 1)
         self.assertEqual(result.counters["rows_out"], 3)
 
+    def test_stripe_mark_held_over_last_row(self):
+        beats = one_stripe(2, lambda row, column: 1) + one_stripe(1, lambda row, column: 2)
+        for index in range(64, 192):
+            beats[index] = (beats[index][0], beats[index][1], True)
+        result = model.run(beats, [ZERO] * 3, [[ZERO] * 512])
+        self.assertEqual(result.counters["mark_errors"], 0)
+        self.assertEqual(result.stripes, 2)
+        self.assertEqual(result.counters["rows_out"], 3)
+        self.assertEqual([o[1:] for o in result.outs[126:129]], [(False, False), (True, True), (False, False)])
+
+        # a row mark off beat 63 in a held row still counts, and the stripe still ends on beat 63
+        beats[100] = (beats[100][0], True, True)
+        beats[191] = (beats[191][0], False, True)
+        result = model.run(beats, [ZERO] * 3, [[ZERO] * 512])
+        self.assertEqual(result.counters["mark_errors"], 2)
+        self.assertEqual(result.stripes, 2)
+        self.assertEqual(result.outs[127][1:], (True, True))
+
     def test_rows_wait_for_two_later_rows(self):
         beats = one_stripe(5, lambda row, column: 9)[:4 * 64 + 10]
         result = model.run(beats, [ZERO] * 5, [[ZERO] * 512])
