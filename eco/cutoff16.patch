Release 1.3 source patch: weight 0 from 16 binades below the row maximum.

make eco-src ECO=eco/cutoff16.tcl applies it with patch -p1 to a copy of rtl/, model/ and tb/ in
build/eco_src/cutoff16/ and writes the copy's cases there with its case generator. It changes:
* rtl/bse_exp2.v: final_zero <= base_zero | base_shift[4], the register that the layout patch
  eco/cutoff16.tcl changes;
* model/bse_model.py: EXP_LIMIT = 16 * 256;
* model/test_bse_model.py: the new cutoff, worked by hand at x = 4,095, 4,096, 5,631 and 5,632;
* model/gen_cases.py: the case cutoff_band, rows that the band 4,096 <= x < 5,632 decides;
* tb/bse_tb_model.sv: the bench's own model, weight 0 from x = 4,096;
* tb/bse_tb.sv: +cases=FOLDER names the cases' folder (default tests/cases), so that the copy's bench
  reads the copy's cases from the project's root.

diff -ru a/model/bse_model.py b/model/bse_model.py
--- a/model/bse_model.py
+++ b/model/bse_model.py
@@ -26,7 +26,8 @@
     4194304, 4016479, 3846194, 3683128, 3526975, 3377443, 3234251, 3097129, 2965821,
     2840080, 2719670, 2604365, 2493948, 2388213, 2286960, 2190001, 2097152,
 )
-EXP_LIMIT = 22 * 256
+# Weight 0 from 16 binades below the row maximum (release 1.3; release 1.2 and earlier: 22 * 256)
+EXP_LIMIT = 16 * 256
 WEIGHT_BITS = 22
 
 ROW_SEQ_BITS = 15
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -272,6 +272,34 @@
     return rows
 
 
+def case_cutoff_band(rng):
+    """Rows whose selection the band 4,096 <= x < 5,632 below the row maximum decides (release 1.3).
+
+    Release 1.2 and earlier weigh an estimate x below the maximum down to x = 5,631 (weights 32 to 1 in
+    the band); release 1.3 gives the band weight 0. Each row meets its threshold with the maximum alone
+    once the band weighs nothing, and needs band blocks while it weighs 32 to 1.
+    """
+    rows = []
+    top = rng.randrange(1 << 16, 1 << 20)
+
+    # Short rows at 0xFFFF: the band's 32s outweigh 2^-16 of the row
+    rows.append(designed_row(rng, [top - x for x in (0, 4096, 4097)], model.Settings(3, 0xFFFF, 0)))
+    distances = [0, 4095, 4096, 4100, 5000, 5631, 5632, 8000]
+    rng.shuffle(distances)
+    rows.append(designed_row(rng, [top - x for x in distances], model.Settings(8, 0xFFFF, 3)))
+
+    # 0xFFF0: 39 band blocks outweigh 2^-12 of the row
+    distances = [0] + [rng.randrange(4096, 4352) for _ in range(39)]
+    rng.shuffle(distances)
+    rows.append(designed_row(rng, [top - x for x in distances], model.Settings(40, 0xFFF0, 1)))
+
+    # 0xFF00: 299 band blocks near its top outweigh 1/256 of the row; x = 4,095 keeps its weight of 32
+    distances = [0, 4095] + [rng.randrange(4096, 4128) for _ in range(299)]
+    rng.shuffle(distances)
+    rows.append(designed_row(rng, [top - x for x in distances], model.Settings(301, 0xFF00, 0)))
+    return rows
+
+
 CASES = (
     ("fp8_corners", case_fp8_corners),
     ("ties", case_ties),
@@ -279,6 +307,7 @@
     ("thresholds", case_thresholds),
     ("short_rows", case_short_rows),
     ("long_then_short", case_long_then_short),
+    ("cutoff_band", case_cutoff_band),
 )
 
 
diff -ru a/model/test_bse_model.py b/model/test_bse_model.py
--- a/model/test_bse_model.py
+++ b/model/test_bse_model.py
@@ -182,10 +182,21 @@
         self.assertEqual(model.weight(16), 2008239)
         self.assertEqual(model.weight(255), 1051478)
         self.assertEqual(model.weight(256), 1048576)
-        self.assertEqual(model.weight(5376), 1)
+        self.assertEqual(model.weight(3840), 64)
+        self.assertEqual(model.weight((1 << 33) - 1), 0)
+
+    def test_cutoff_at_16_binades(self):
+        # Release 1.3 weighs nothing from x = 4096 (16 * 256) on; worked by hand:
+        # x = 4095: n = 15, i = 15, r = 15; 2190001 - ((2190001 - 2097152) * 15 >> 4) = 2190001 - 87045
+        # = 2102956, shifted right by 16 gives 32.
+        self.assertEqual(model.EXP_LIMIT, 4096)
+        self.assertEqual(model.weight(4095), 32)
+        self.assertEqual(model.weight(4096), 0)
         self.assertEqual(model.weight(5631), 0)
         self.assertEqual(model.weight(5632), 0)
-        self.assertEqual(model.weight((1 << 33) - 1), 0)
+        for x in range(4096, 5632):
+            self.assertEqual(model.weight(x), 0)
+        self.assertEqual(min(model.weight(x) for x in range(4096)), 32)
 
     def test_monotonic_and_bounded(self):
         previous = model.weight(0)
diff -ru a/rtl/bse_exp2.v b/rtl/bse_exp2.v
--- a/rtl/bse_exp2.v
+++ b/rtl/bse_exp2.v
@@ -121,7 +121,10 @@
     always @(posedge clk) begin
         interpolated <= difference[22:1];
         final_shift <= base_shift;
-        final_zero <= base_zero;
+        // Weight 0 from 16 binades down (distance 4096 and more, bit 12 of the shift's distance). The term is
+        // taken here, between two registers of the same gated clock, because the metal-only change of
+        // release 1.3 builds it at this register from spare gates, and the proof matches registers one to one.
+        final_zero <= base_zero | base_shift[4];
     end
 
     // Scale by 2^-(n+1)
diff -ru a/tb/bse_tb.sv b/tb/bse_tb.sv
--- a/tb/bse_tb.sv
+++ b/tb/bse_tb.sv
@@ -692,27 +692,31 @@
     int key_base;
     int expected_base;
     bit [30:0] settings;
+    string cases_dir;
 
-    index_file = $fopen("tests/cases/index.txt", "r");
+    // The cases' folder: +cases=FOLDER, else tests/cases
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
+    index_file = $fopen({cases_dir, "/index.txt"}, "r");
     if (index_file == 0)
-      fail("tests/cases/index.txt cannot be read");
+      fail({cases_dir, "/index.txt cannot be read"});
     cases = 0;
     idx_percent = 80;
     while ($fgets(line, index_file)) begin
       if (line.len() < 2 || line.substr(0, 1) == "//")
         continue;
       if ($sscanf(line, "%s %d %d %d %d %d", name, rows, blocks, query_beats, key_beats_total, expected_beats) != 6)
-        fail({"unreadable line in tests/cases/index.txt: ", line});
+        fail({"unreadable line in ", cases_dir, "/index.txt: ", line});
       if (query_beats != 64 * rows || key_beats_total != 16 * blocks || rows > 1024 || key_beats_total > 65536 || expected_beats > 16384)
-        fail({"inconsistent sizes in tests/cases/index.txt: ", line});
+        fail({"inconsistent sizes in ", cases_dir, "/index.txt: ", line});
 
       // Start each case from a core reset
       if (cases > 0)
         core_reset(core_reset_ns);
-      $readmemh({"tests/cases/", name, ".cfg.hex"}, case_settings, 0, rows - 1);
-      $readmemh({"tests/cases/", name, ".qry.hex"}, case_query, 0, query_beats - 1);
-      $readmemh({"tests/cases/", name, ".key.hex"}, case_keys, 0, key_beats_total - 1);
-      $readmemh({"tests/cases/", name, ".exp.hex"}, case_expected, 0, expected_beats - 1);
+      $readmemh({cases_dir, "/", name, ".cfg.hex"}, case_settings, 0, rows - 1);
+      $readmemh({cases_dir, "/", name, ".qry.hex"}, case_query, 0, query_beats - 1);
+      $readmemh({cases_dir, "/", name, ".key.hex"}, case_keys, 0, key_beats_total - 1);
+      $readmemh({cases_dir, "/", name, ".exp.hex"}, case_expected, 0, expected_beats - 1);
 
       // Queue each row and compare the model with the case
       key_base = 0;
@@ -744,7 +748,7 @@
     end
     $fclose(index_file);
     if (cases == 0)
-      fail("tests/cases/index.txt lists no case");
+      fail({cases_dir, "/index.txt lists no case"});
   endtask
 
   // Random valid and ready on every port, short rows, settings changed every row
diff -ru a/tb/bse_tb_model.sv b/tb/bse_tb_model.sv
--- a/tb/bse_tb_model.sv
+++ b/tb/bse_tb_model.sv
@@ -40,7 +40,8 @@
     int i;
     int r;
 
-    if (x >= 5632) return 0;
+    // Weight 0 from 16 binades below the row maximum (release 1.3; release 1.2 and earlier: 5632)
+    if (x >= 4096) return 0;
     n = int'(x[12:8]);
     i = int'(x[7:4]);
     r = int'(x[3:0]);
