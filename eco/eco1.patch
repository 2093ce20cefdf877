# =====================================================================
# eco1.patch
# ECO 1: a density that is not positive
# =====================================================================

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+case=basic",
+      "+case=negative_rho",
       "+case=workload",
       "+case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11",
       "+case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -360,6 +360,32 @@
     return {"ingress": beats, "after": after}
 
 
+# Masses of the j records in each partition's negative-density batch: all
+# negative in sw and se, either sign in nw and ne
+NEGATIVE_MASSES = ((-1.2, -0.8), (-1.0, 1.0), (-1.2, -0.8), (-1.0, 1.0))
+
+
+def case_negative_rho():
+    beats = case_basic()["ingress"]
+    rng = random.Random("negative_rho")
+    for part, mass in enumerate(NEGATIVE_MASSES):
+        bodies = cloud(rng, 24, 3.0, mass=mass)
+        inner = central(bodies, 3.0, 6)
+        for body in inner:
+            fit_h(body, bodies)
+        i_records = [body.record() for body in inner]
+
+        # no pair at all, so rho = +0 beside the negative ones
+        absent = Body(-900.0, 900.0, -900.0, h=1.2, pt=0.4)
+        i_records.append(absent.record())
+
+        # u = 0 beside a negative rho on ne
+        if part == 3:
+            i_records[0] = i_records[0].copy(pt=0)
+        beats += batch_beats(part, PASS_DENSITY, i_records, [body.record() for body in bodies])
+    return {"ingress": beats}
+
+
 CASES = (
     ("basic", case_basic, "Configuration, then one density and one force batch a partition"),
     ("workload", case_workload, "Sustained traffic for the pair rate"),
@@ -369,6 +395,7 @@
     ("edge", case_edge, "Isolated particles, u = 0, one-sided supports, wrap, largest counts, "
                         "saturated pressure, cancelling density miss"),
     ("reset", case_reset, "Traffic cut by a reset, then fresh traffic"),
+    ("negative_rho", case_negative_rho, "Case basic, then density batches with negative masses"),
 )
 
 
@@ -435,6 +462,13 @@
     return rows
 
 
+def rho_signs(lines):
+    rhos = [result & 0xFFFFFFFF for _, result in lines if not result >> 191]
+    negative = sum(1 for rho in rhos if rho >> 31)
+    zero = sum(1 for rho in rhos if FP32.is_zero(rho) and not rho >> 31)
+    return {"negative": negative, "zero": zero, "positive": len(rhos) - negative - zero}
+
+
 def table(header, rows):
     columns = list(zip(*([header] + [[str(v) for v in row] for row in rows])))
     widths = [max(len(v) for v in column) for column in columns]
@@ -446,7 +480,7 @@
     return "\n".join(lines)
 
 
-def readme(summaries, work_rows, repeat_rows, edge_ntarget):
+def readme(summaries, work_rows, repeat_rows, edge_ntarget, signs):
     density = [row for row in work_rows if row[2] == "density"]
     i_total = sum(row[3] for row in density)
     missed = sum(row[5] for row in density)
@@ -462,7 +496,7 @@
         repeats=table(("part", "index", "h factor", "repeats", "unconverged"), repeat_rows),
         missed=missed, i_total=i_total, percent="%.1f" % (100.0 * missed / i_total),
         factors=", ".join(str(f) for f in MISS_FACTORS), longest=longest, pairs=pairs,
-        edge_ntarget=repr(edge_ntarget),
+        edge_ntarget=repr(edge_ntarget), **signs,
     )
     return text
 
@@ -571,6 +605,18 @@
   because a reset returns it to zero, and every result in
   after_expected.hex must leave.
 
+negative_rho
+  The traffic of basic, then one density batch a partition of 7 i and
+  24 j records. The j records of sw and se carry masses from -1.2 to
+  -0.8, and those of nw and ne masses of either sign from -1 to 1. The
+  last i record of each batch has no pair (rho = +0), and the first one
+  on ne has u = 0. Of the case's density results, {negative} have a
+  negative rho, {zero} a zero rho and {positive} a positive rho. Every
+  result with a rho that is not positive has P, c_s and P/rho^2 of +0
+  and bit 180 set, which the zero rho column counts. The case replaces
+  the plain run of basic in the bench, since it holds the same traffic
+  first.
+
 3. Workload batches
 ===================
 
@@ -598,6 +644,7 @@
     work_rows = []
     repeat_rows = []
     edge_ntarget = None
+    signs = {}
     for name, builder, _ in CASES:
         made = builder()
         folder = os.path.join(out, name)
@@ -615,6 +662,8 @@
             work_rows = workload_rows(system, made["plans"])
         if name == "edge":
             edge_ntarget = made["ntarget"]
+        if name == "negative_rho":
+            signs = rho_signs(lines)
         if name == "repeat_limit":
             for part in (0, 3):
                 batch = system.batches[part][0]
@@ -626,7 +675,7 @@
         print("%-13s %s" % (name, summaries[-1]))
 
     with open(os.path.join(out, "README.rst"), "w") as handle:
-        handle.write(readme(summaries, work_rows, repeat_rows, edge_ntarget))
+        handle.write(readme(summaries, work_rows, repeat_rows, edge_ntarget, signs))
 
 
 def main():
diff -ruN a/model/mutation_check.py b/model/mutation_check.py
--- a/model/mutation_check.py
+++ b/model/mutation_check.py
@@ -81,7 +81,7 @@
      "test_model.py::test_h_doubles_without_neighbours"),
     ("limit-compare", "partition.py", "if self.converged or repeats == REPEATS_MAX:",
      "if self.converged or repeats > REPEATS_MAX:", "test_model.py::test_no_update_at_repeat_limit"),
-    ("rho-flag", "spine.py", "header |= 1 << (ZERO_DENSITY_BIT - HEADER_LOW)", "pass",
+    ("rho-flag", "spine.py", "header |= 1 << (NOT_POSITIVE_BIT - HEADER_LOW)", "pass",
      "test_model.py::test_isolated_particle_outside_j_set"),
     ("one-sided-gradient", "partition.py",
      "gs = FP24.add(FP24.mul(fi, pi.ih5), FP24.mul(fj, pj.ih5))", "gs = FP24.mul(fi, pi.ih5)",
@@ -97,8 +97,10 @@
      "test_model.py::test_eos_values"),
     ("eos-u-field", "spine.py", "u = field(result, 32, 32)", "u = field(result, 0, 32)",
      "test_model.py::test_eos_u_zero"),
-    ("eos-rho-zero", "spine.py", "if FP32.is_zero(rho):", "if False:",
+    ("eos-rho-zero", "spine.py", "if FP32.is_zero(rho) or rho >> 31:", "if rho >> 31:",
      "test_model.py::test_eos_rho_zero"),
+    ("eos-rho-sign", "spine.py", "if FP32.is_zero(rho) or rho >> 31:", "if FP32.is_zero(rho):",
+     "test_model.py::test_eos_rho_not_positive"),
     ("eos-on-force", "spine.py", "if (result >> 191) & 1:\n        return result",
      "if False:\n        return result", "test_model.py::test_force_passes_eos"),
     ("config-shared", "spine.py", "OpenBatch(pass_kind, i_count, j_count, self.config.copy())",
diff -ruN a/model/sph_model/spine.py b/model/sph_model/spine.py
--- a/model/sph_model/spine.py
+++ b/model/sph_model/spine.py
@@ -10,7 +10,7 @@
 
 HEADER_LOW = 176
 BATCH_END_BIT = 190
-ZERO_DENSITY_BIT = 180
+NOT_POSITIVE_BIT = 180
 
 
 class ProtocolError(Exception):
@@ -51,8 +51,8 @@
     pressure = 0
     sound = 0
     pressure_term = 0
-    if FP32.is_zero(rho):
-        header |= 1 << (ZERO_DENSITY_BIT - HEADER_LOW)
+    if FP32.is_zero(rho) or rho >> 31:
+        header |= 1 << (NOT_POSITIVE_BIT - HEADER_LOW)
     elif not FP32.is_zero(u):
         pressure = FP32.mul(FP32.mul(gm1, rho), u)
         x = FP32.mul(ggm1, u)
diff -ruN a/rtl/sph_eos.sv b/rtl/sph_eos.sv
--- a/rtl/sph_eos.sv
+++ b/rtl/sph_eos.sv
@@ -281,7 +281,7 @@
   logic [31:0]  sound;
   logic [143:0] last_payload;
   logic         density;
-  logic         rho_zero;
+  logic         rho_not_positive;
   logic [191:0] result;
 
   // A zero x needs no test here, because mul(0, rsqrt(0)) is already +0.
@@ -291,20 +291,20 @@
     .y (sound)
   );
 
-  assign last_payload = payload[STAGES-1];
-  assign density      = ~last_payload[143];
-  assign rho_zero     = last_payload[30:23] == 8'd0;
+  assign last_payload     = payload[STAGES-1];
+  assign density          = ~last_payload[143];
+  assign rho_not_positive = last_payload[31] | (last_payload[30:23] == 8'd0);
 
   always_comb begin
     result          = '0;
     result[191:176] = last_payload[143:128];
     result[127:0]   = last_payload[127:0];
     if (density) begin
-      result[180]     = rho_zero;
+      result[180]     = rho_not_positive;
       result[175:152] = last_payload[111:88];
       result[151:128] = last_payload[87:64];
       // A zero u needs no test, because every product that holds u is then +0.
-      if (rho_zero) begin
+      if (rho_not_positive) begin
         result[127:32] = '0;
       end else begin
         result[63:32]  = pressure_5;
diff -ruN a/tests/bench/runs b/tests/bench/runs
--- a/tests/bench/runs
+++ b/tests/bench/runs
@@ -1,4 +1,4 @@
-+case=basic
++case=negative_rho
 +case=workload
 +case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11
 +case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12
diff -ruN a/tests/model/test_cases.py b/tests/model/test_cases.py
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -14,7 +14,8 @@
 
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 CASES = os.environ.get("SPH_CASES_PATH", os.path.join(ROOT, "tests", "cases"))
-NAMES = ("basic", "workload", "barrier", "barrier_open", "repeat_limit", "edge", "reset")
+NAMES = ("basic", "workload", "barrier", "barrier_open", "repeat_limit", "edge", "reset",
+         "negative_rho")
 
 
 def case_files(name):
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -272,6 +272,25 @@
     assert header(out)["index"] == 5
 
 
+@pytest.mark.parametrize("rho", (FP32.from_float(-2.0), 0x80000000, 0x00000001, 0x807FFFFF),
+                         ids=("negative", "minus_zero", "denormal", "negative_denormal"))
+def test_eos_rho_not_positive(rho):
+    word = density_word(1.0, 3.0, index=7) & ~0xFFFFFFFF | rho
+    out = egress_result(word, FP24.from_float(1.4))
+    assert out & 0xFFFFFFFF == rho
+    assert (out >> 32) & ((1 << 96) - 1) == 0
+    assert header(out)["zero_density"] == 1
+    assert header(out)["index"] == 7
+
+
+@pytest.mark.parametrize("rho", (FP32.from_float(2.0), 0x00800000), ids=("two", "least_normal"))
+def test_eos_rho_positive(rho):
+    word = density_word(1.0, 3.0) & ~0xFFFFFFFF | rho
+    out = egress_result(word, FP24.from_float(1.4))
+    assert fp32(out, 3) > 0.0
+    assert header(out)["zero_density"] == 0
+
+
 def test_force_passes_eos():
     word = 0x1234 | 0x5678 << 96 | (1 << 191) | (1 << 190)
     assert egress_result(word, FP24.from_float(1.4)) == word & ~(1 << 190)
