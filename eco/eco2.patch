# =====================================================================
# eco2.patch
# ECO 2: the fallback of the Newton step follows the sign of err
# =====================================================================

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+case=negative_rho",
+      "+case=clump",
       "+case=workload",
       "+case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11",
       "+case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12",
diff -ruN a/designs/sph_part.json b/designs/sph_part.json
--- a/designs/sph_part.json
+++ b/designs/sph_part.json
@@ -66,7 +66,7 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+case=basic",
+      "+case=clump",
       "+case=workload",
       "+case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11",
       "+case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from sph_model.fp import FP24, FP32, to24  # noqa: E402
+from sph_model.fp import FP24, FP32, to24, to32  # noqa: E402
 from sph_model.partition import (Config, DensityTest, Prepared, accumulate,  # noqa: E402
                                  density_addends)
 from sph_model.records import (KIND_CONFIG, PARTITIONS, PASS_DENSITY, PASS_FORCE,  # noqa: E402
@@ -386,6 +386,61 @@
     return {"ingress": beats}
 
 
+# The flat-core group's bodies and each clump's, and the smoothing length
+# of the second clump, 2^-123, which the fourth halving takes below the
+# least normal FP24 value to +0
+FLAT_SIZE = 8
+CLUMP_SIZE = 5
+TINY_H = 4 << 15
+
+
+def flat_core_beats():
+    """The default configuration with no gradient in segment 0 (q^2 below 0.5)."""
+    words = config_words()
+    address, values = unpack_config(words[0])
+    words[0] = pack_config(address, values[0:4] + [0, 0, 0, 0] + values[8:])
+    return [(pack_side(0, 0, KIND_CONFIG), word) for word in words]
+
+
+def mirrored(body):
+    return Body(-body.x, -body.y, -body.z, -body.vx, -body.vy, -body.vz,
+                m=body.m, h=body.h, pt=body.pt, c=body.c)
+
+
+def clump_records(rng):
+    """A flat-core group and two coincident clumps, far apart, at h = 1.
+
+    The flat-core group's bodies lie in a cube of side 0.4, so every pair
+    has q^2 below 0.48 and lies in segment 0, where the gradient is zero.
+    Each clump is five bodies at one place. The groups are at least 85
+    apart, beyond the support of any h that four doublings can reach.
+    Returns the records as drawn and mirrored through the origin.
+    """
+    flat = cloud(rng, FLAT_SIZE, 0.4, origin=(-60.0, 10.0, 5.0))
+    clump = cloud(rng, CLUMP_SIZE, 0.0, origin=(40.0, -20.0, 15.0))
+    tiny = cloud(rng, CLUMP_SIZE, 0.0, origin=(0.0, 50.0, -40.0))
+    drawn = []
+    for bodies in (flat, clump, tiny):
+        drawn += bodies
+    made = []
+    for bodies in (drawn, [mirrored(body) for body in drawn]):
+        records = [body.record() for body in bodies]
+        for k in range(FLAT_SIZE + CLUMP_SIZE, len(records)):
+            records[k] = records[k].copy(h=TINY_H)
+        made.append(records)
+    return made
+
+
+def case_clump():
+    beats = case_negative_rho()["ingress"]
+    rng = random.Random("clump")
+    drawn, mirror = clump_records(rng)
+    beats += flat_core_beats()
+    beats += batch_beats(0, PASS_DENSITY, drawn, drawn)
+    beats += batch_beats(3, PASS_DENSITY, mirror, mirror)
+    return {"ingress": beats}
+
+
 CASES = (
     ("basic", case_basic, "Configuration, then one density and one force batch a partition"),
     ("workload", case_workload, "Sustained traffic for the pair rate"),
@@ -396,10 +451,106 @@
                         "saturated pressure, cancelling density miss"),
     ("reset", case_reset, "Traffic cut by a reset, then fresh traffic"),
     ("negative_rho", case_negative_rho, "Case basic, then density batches with negative masses"),
+    ("clump", case_clump, "Case negative_rho, then density batches whose test leaves the Newton step"),
 )
 
 
 # ---------------------------------------------------------------------
+# Smoothing-length fallback before and from ECO 2
+# ---------------------------------------------------------------------
+
+class DoublingTest(DensityTest):
+    """The density test before ECO 2, whose fallback doubles h at any err."""
+
+    def __init__(self, sums, record, ih, config, repeats):
+        DensityTest.__init__(self, sums, record, ih, config, repeats)
+        slope = FP32.mul(FP32.mul(FP32.TWO, to32(config.nscale)), sums[2])
+        if self.h_next is not None and (FP32.is_zero(self.n) or FP32.ge(slope, 0)):
+            self.h_next = FP24.mul(FP24.TWO, record.h)
+
+
+def released(batch, index, test):
+    """Repeats, unconverged flag, h, N and rho of one density result under a test."""
+    config = batch.config
+    prepared_j = [Prepared(record, config) for record in batch.j_records]
+    record = batch.i_records[index]
+    repeats = 0
+    while True:
+        prepared = Prepared(record, config)
+        sums = accumulate(prepared, prepared_j, config, density_addends)
+        outcome = test(sums, record, prepared.ih, config, repeats)
+        if outcome.h_next is None:
+            return (repeats, 0 if outcome.converged else 1, record.h, outcome.n, outcome.rho)
+        record = record.copy(h=outcome.h_next)
+        repeats += 1
+
+
+def h_text(value):
+    return "+0" if value == 0 else "%.6g" % FP24.to_float(value)
+
+
+def clump_fallback(system):
+    """Rows of the clump batches, before ECO 2 and from it on, and figures."""
+    rows = []
+    figures = {"flat_total": 0, "flat_converged": 0}
+    groups = (("flat core", 0, FLAT_SIZE), ("clump", FLAT_SIZE, FLAT_SIZE + CLUMP_SIZE),
+              ("clump 2^-123", FLAT_SIZE + CLUMP_SIZE, FLAT_SIZE + 2 * CLUMP_SIZE))
+    for part in (0, 3):
+        batch = system.batches[part][-1]
+        for group, first, end in groups:
+            spans = []
+            for index in range(first, end):
+                before = released(batch, index, DoublingTest)
+                after = released(batch, index, DensityTest)
+                if after[:3] != ((batch.results[index] >> 181) & 7,
+                                 (batch.results[index] >> 184) & 1,
+                                 (batch.results[index] >> 64) & 0xFFFFFF):
+                    raise SystemExit("clump %s index %d differs from the batch's result"
+                                     % (PARTITIONS[part], index))
+                if group == "flat core":
+                    figures["flat_total"] += 1
+                    figures["flat_converged"] += 1 - after[1]
+                outcome = (before[:3], "%.2f" % FP32.to_float(before[3]), after[:3],
+                           "%.2f" % FP32.to_float(after[3]))
+                if spans and group != "flat core" and spans[-1][1] == outcome:
+                    spans[-1][0].append(index)
+                else:
+                    spans.append(([index], outcome))
+            for indices, (before, count_before, after, count) in spans:
+                label = str(indices[0]) if len(indices) == 1 else "%d-%d" % (indices[0], indices[-1])
+                rows.append((PARTITIONS[part], label, group, before[0], before[1], h_text(before[2]),
+                             count_before, after[0], after[1], h_text(after[2]), count))
+
+        # the first clump's rho from its first sweep to its release
+        first = DensityTest(*first_sums(batch, FLAT_SIZE))
+        figures["clump_rho_ratio"] = "%g" % (FP32.to_float(released(batch, FLAT_SIZE, DensityTest)[4])
+                                             / FP32.to_float(first.rho))
+    return rows, figures
+
+
+def first_sums(batch, index):
+    """Arguments of a density test of the result's first sweep."""
+    config = batch.config
+    record = batch.i_records[index]
+    prepared = Prepared(record, config)
+    sums = accumulate(prepared, [Prepared(r, config) for r in batch.j_records], config,
+                      density_addends)
+    return sums, record, prepared.ih, config, 0
+
+
+def edge_fallback(system):
+    """The edge result that the fallback changes: se batch 4, index 1."""
+    batch = system.batches[2][4]
+    figures = {}
+    for key, test in (("before", DoublingTest), ("after", DensityTest)):
+        repeats, unconverged, h, count, rho = released(batch, 1, test)
+        figures.update({key + "_repeats": repeats, key + "_h": h_text(h),
+                        key + "_n": "%.1f" % FP24.to_float(to24(count)),
+                        key + "_rho": "%.6g" % FP32.to_float(rho)})
+    return figures
+
+
+# ---------------------------------------------------------------------
 # Files
 # ---------------------------------------------------------------------
 
@@ -480,7 +631,7 @@
     return "\n".join(lines)
 
 
-def readme(summaries, work_rows, repeat_rows, edge_ntarget, signs):
+def readme(summaries, work_rows, repeat_rows, edge_ntarget, signs, fallback):
     density = [row for row in work_rows if row[2] == "density"]
     i_total = sum(row[3] for row in density)
     missed = sum(row[5] for row in density)
@@ -496,7 +647,7 @@
         repeats=table(("part", "index", "h factor", "repeats", "unconverged"), repeat_rows),
         missed=missed, i_total=i_total, percent="%.1f" % (100.0 * missed / i_total),
         factors=", ".join(str(f) for f in MISS_FACTORS), longest=longest, pairs=pairs,
-        edge_ntarget=repr(edge_ntarget), **signs,
+        edge_ntarget=repr(edge_ntarget), **signs, **fallback,
     )
     return text
 
@@ -617,6 +768,18 @@
   the plain run of basic in the bench, since it holds the same traffic
   first.
 
+clump
+  The traffic of negative_rho, then a configuration whose segment 0
+  (q^2 below 0.5) has no gradient (its F coefficients are +0), then one
+  density batch of 18 i and 18 j records on sw as drawn and one on ne
+  mirrored through the origin. Each batch holds a flat-core group of 8
+  bodies in a cube of side 0.4 at h = 1, whose pairs all lie in segment
+  0, and two clumps of 5 coincident bodies, one at h = 1 and one at
+  h = 2^-123. Every result misses above the target on its first sweep
+  with D = 0, so its test leaves the Newton step. Section 5 lists the
+  results. The case replaces negative_rho in the bench, since it holds
+  the same traffic first.
+
 3. Workload batches
 ===================
 
@@ -632,6 +795,47 @@
 The repeat counts of the repeat_limit case are listed below by index.
 
 {repeats}
+
+5. Smoothing-length fallback
+============================
+
+A density test whose N is zero or whose D is not negative leaves the
+Newton step. Before ECO 2 it then doubled h whatever the count. From
+ECO 2 on it doubles h when the sign bit of err is set or N is zero, and
+halves h otherwise. err = +0 reaches this step only with a negative
+tolerance, and gives h/2.
+
+The results of the clump batches are listed below. The base columns
+give them before ECO 2, the others from ECO 2 on, and rows of equal
+results are joined.
+
+{clump}
+
+Before ECO 2 the flat-core group doubled h on every sweep, since its
+pairs stay in segment 0, and was released unconverged at h = 16. From
+ECO 2 on its first test halves h, which moves its neighbours into
+segments with a negative gradient, and the Newton step takes over.
+{flat_converged} of the {flat_total} flat-core results converge within
+four repeats. The others reach the repeat limit after a Newton step from
+h = 0.5 has met its lower bound of h/2.
+
+A coincident clump has the same N at every h, because each of its
+pairs has r = 0, so it is released unconverged after four repeats.
+Before ECO 2 that was at 16 h0, and from ECO 2 on it is at h0/16 with
+rho {clump_rho_ratio} times its first sweep's. The second clump starts
+at 2^-123, and its fourth halving takes h/2 of the least normal FP24 h,
+2^-126, to +0. Its last sweep runs at h = +0, where ih is MAXF, and its
+rho saturates.
+
+In edge, the se particle that misses on every sweep (batch 4, index 1)
+runs under a target of zero, so err is positive on every sweep. Its
+first Newton step halves h, and its self pair alone then gives D = 0.
+Before ECO 2 the fallback doubled h back, and the particle was released
+after {before_repeats} repeats at h = {before_h} with N = {before_n} and
+rho = {before_rho}. From ECO 2 on the fallback halves h, and the
+particle is released after {after_repeats} repeats at h = {after_h} with
+N = {after_n}, its self pair alone, and rho = {after_rho}. This is the
+only result of the cases before ECO 2 that the change moves.
 """
 
 
@@ -645,6 +849,7 @@
     repeat_rows = []
     edge_ntarget = None
     signs = {}
+    fallback = {}
     for name, builder, _ in CASES:
         made = builder()
         folder = os.path.join(out, name)
@@ -662,8 +867,14 @@
             work_rows = workload_rows(system, made["plans"])
         if name == "edge":
             edge_ntarget = made["ntarget"]
+            fallback.update(edge_fallback(system))
         if name == "negative_rho":
             signs = rho_signs(lines)
+        if name == "clump":
+            rows, figures = clump_fallback(system)
+            fallback["clump"] = table(("part", "index", "group", "base rep.", "base unc.",
+                                       "base h", "base N", "repeats", "unconv.", "h", "N"), rows)
+            fallback.update(figures)
         if name == "repeat_limit":
             for part in (0, 3):
                 batch = system.batches[part][0]
@@ -675,7 +886,7 @@
         print("%-13s %s" % (name, summaries[-1]))
 
     with open(os.path.join(out, "README.rst"), "w") as handle:
-        handle.write(readme(summaries, work_rows, repeat_rows, edge_ntarget, signs))
+        handle.write(readme(summaries, work_rows, repeat_rows, edge_ntarget, signs, fallback))
 
 
 def main():
diff -ruN a/model/mutation_check.py b/model/mutation_check.py
--- a/model/mutation_check.py
+++ b/model/mutation_check.py
@@ -79,6 +79,14 @@
      "self.h_next = newton", "test_model.py::test_h_update_bounds"),
     ("slope-strict", "partition.py", "FP32.ge(slope, 0)", "FP32.gt(slope, 0)",
      "test_model.py::test_h_doubles_without_neighbours"),
+    ("fallback-doubles", "partition.py", "if FP32.is_zero(self.n) or miss >> 31:", "if True:",
+     "test_model.py::test_fallback_follows_err_sign"),
+    ("fallback-halves", "partition.py", "if FP32.is_zero(self.n) or miss >> 31:", "if False:",
+     "test_model.py::test_h_doubles_without_neighbours"),
+    ("fallback-sign", "partition.py", "if FP32.is_zero(self.n) or miss >> 31:",
+     "if FP32.is_zero(self.n):", "test_model.py::test_fallback_follows_err_sign"),
+    ("fallback-zero-count", "partition.py", "if FP32.is_zero(self.n) or miss >> 31:",
+     "if miss >> 31:", "test_model.py::test_fallback_zero_count_doubles"),
     ("limit-compare", "partition.py", "if self.converged or repeats == REPEATS_MAX:",
      "if self.converged or repeats > REPEATS_MAX:", "test_model.py::test_no_update_at_repeat_limit"),
     ("rho-flag", "spine.py", "header |= 1 << (NOT_POSITIVE_BIT - HEADER_LOW)", "pass",
diff -ruN a/model/sph_model/partition.py b/model/sph_model/partition.py
--- a/model/sph_model/partition.py
+++ b/model/sph_model/partition.py
@@ -168,8 +168,13 @@
         twice = FP24.mul(FP24.TWO, h)
         half = FP24.mul(FP24.HALF, h)
         slope = FP32.mul(FP32.mul(FP32.TWO, to32(config.nscale)), sums[2])
+        # A zero count or a slope that is not negative leaves the Newton step:
+        # a set sign of err or a zero count doubles h, and otherwise h is halved
         if FP32.is_zero(self.n) or FP32.ge(slope, 0):
-            self.h_next = twice
+            if FP32.is_zero(self.n) or miss >> 31:
+                self.h_next = twice
+            else:
+                self.h_next = half
             return
         step = FP32.mul(FP32.mul(miss, to32(h)), FP32.recip(slope))
         newton = to24(FP32.add(to32(h), step))
diff -ruN a/rtl/sph_hseq_test.sv b/rtl/sph_hseq_test.sv
--- a/rtl/sph_hseq_test.sv
+++ b/rtl/sph_hseq_test.sv
@@ -404,10 +404,13 @@
     .eq (unused_eq_double)
   );
 
-  // A zero count or a slope that is not negative doubles h
+  // A zero count or a slope that is not negative leaves the Newton step:
+  // a set sign of err or a zero count doubles h, and otherwise h is halved
   logic grow;
+  logic grow_up;
 
-  assign grow = (count_n[30:23] == '0) || (slope[30:23] == '0) || !slope[31];
+  assign grow    = (count_n[30:23] == '0) || (slope[30:23] == '0) || !slope[31];
+  assign grow_up = (count_n[30:23] == '0) || miss[31];
 
   // =================================================================
   // Sequence
@@ -499,7 +502,7 @@
     seed_special_value <= special_value;
   end
 
-  always_ff @(posedge load_gclk[7]) h_next  <= grow ? h_double : (double_lt_low ? h_double : h_low);
+  always_ff @(posedge load_gclk[7]) h_next  <= grow ? (grow_up ? h_double : h_half) : (double_lt_low ? h_double : h_low);
 
   always_ff @(posedge clk) begin
     if (rst)
diff -ruN a/tests/bench/runs b/tests/bench/runs
--- a/tests/bench/runs
+++ b/tests/bench/runs
@@ -1,4 +1,4 @@
-+case=negative_rho
++case=clump
 +case=workload
 +case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11
 +case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12
diff -ruN a/tests/model/test_cases.py b/tests/model/test_cases.py
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -15,7 +15,7 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 CASES = os.environ.get("SPH_CASES_PATH", os.path.join(ROOT, "tests", "cases"))
 NAMES = ("basic", "workload", "barrier", "barrier_open", "repeat_limit", "edge", "reset",
-         "negative_rho")
+         "negative_rho", "clump")
 
 
 def case_files(name):
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -9,7 +9,7 @@
 import pytest
 
 from sph_model.fp import FP24, FP32, to32
-from sph_model.partition import Batch, DensityTest, Prepared
+from sph_model.partition import Batch, DensityTest, Prepared, accumulate, density_addends
 from sph_model.records import (KIND_CONFIG, KIND_J, PASS_DENSITY, PASS_FORCE, Particle,
                                pack_config, unpack_header)
 from sph_model.scene import (Body, batch_beats, central, cloud, config_beats, distance,
@@ -119,8 +119,11 @@
         value = FP24.to_fraction(test.h_next)
         h_value = FP24.to_fraction(h)
         assert h_value / 2 <= value <= 2 * h_value
+
+        # the fallback halves h above the target and doubles it otherwise
         if FP32.ge(s2, 0) or FP32.is_zero(s1):
-            assert test.h_next == FP24.mul(FP24.TWO, h)
+            above = FP32.to_float(test.n) > FP24.to_float(config.ntarget)
+            assert test.h_next == FP24.mul(FP24.HALF if above else FP24.TWO, h)
 
 
 def test_h_doubles_without_neighbours():
@@ -133,6 +136,77 @@
         assert test.h_next == FP24.mul(FP24.TWO, h)
 
 
+# ---------------------------------------------------------------------
+# Fallback of the Newton step
+# ---------------------------------------------------------------------
+
+def fallback_config(ntarget, ntol):
+    # nscale 1, so N = S1
+    config = configured()
+    config.nscale = FP24.ONE
+    config.ntarget = FP24.from_float(ntarget)
+    config.ntol = FP24.from_float(ntol)
+    return config
+
+
+@pytest.mark.parametrize("count, slope, factor",
+                         ((60.0, 0.0, 0.5), (60.0, 0.25, 0.5), (40.0, 0.0, 2.0),
+                          (40.0, 0.25, 2.0), (0.0, 0.0, 2.0)),
+                         ids=("above_flat", "above_rising", "below_flat", "below_rising",
+                              "zero_count"))
+def test_fallback_follows_err_sign(count, slope, factor):
+    config = fallback_config(50.0, 2.0)
+    h = FP24.from_float(1.75)
+    sums = [FP32.ONE, FP32.from_float(count), FP32.from_float(slope), 0]
+    test = DensityTest(sums, Particle(h=h), FP24.recip(h), config, 0)
+    assert not test.converged
+    assert test.h_next == FP24.from_float(1.75 * factor)
+
+
+def test_fallback_zero_err_halves():
+    # err = +0 misses only a negative tolerance
+    config = fallback_config(50.0, -1.0)
+    h = FP24.from_float(1.75)
+    test = DensityTest([FP32.ONE, FP32.from_float(50.0), 0, 0], Particle(h=h), FP24.recip(h),
+                       config, 0)
+    assert not test.converged
+    assert test.h_next == FP24.from_float(0.875)
+
+
+def test_fallback_zero_count_doubles():
+    # N = 0 against a zero target gives err = +0, and the zero count doubles h
+    config = fallback_config(0.0, -1.0)
+    h = FP24.from_float(1.75)
+    test = DensityTest([0, 0, 0, 0], Particle(h=h), FP24.recip(h), config, 0)
+    assert not test.converged
+    assert test.h_next == FP24.from_float(3.5)
+
+
+def test_half_of_least_normal_h_is_zero():
+    config = fallback_config(50.0, 2.0)
+    h = 1 << 15
+    test = DensityTest([FP32.ONE, FP32.from_float(60.0), 0, 0], Particle(h=h), FP24.recip(h),
+                       config, 0)
+    assert test.h_next == 0
+
+
+def test_coincident_clump_halves_to_limit():
+    # r = 0 for every pair, so N is the same at every h and D = 0
+    config = configured()
+    records = [Body(2.0, 3.0, 4.0, m=0.8 + 0.1 * k, h=1.0, pt=0.3).record() for k in range(5)]
+    prepared = [Prepared(record, config) for record in records]
+    sums = accumulate(prepared[0], prepared, config, density_addends)
+    first = DensityTest(sums, records[0], prepared[0].ih, config, 0)
+    assert not first.converged and FP32.to_float(first.n) > 52.0
+    results = Batch(PASS_DENSITY, records, records, config).run()
+    for index in range(5):
+        assert header(results[index])["repeats"] == 4
+        assert header(results[index])["unconverged"] == 1
+        assert fp24(results[index], 64) == 0.0625
+        assert (results[index] >> 88) & 0xFFFFFF == first.n >> 8
+        assert fp32(results[index], 0) == 4096 * FP32.to_float(first.rho)
+
+
 def test_no_update_at_repeat_limit():
     config = configured()
     h = FP24.from_float(1.75)
diff -ruN a/tests/part/README.rst b/tests/part/README.rst
--- a/tests/part/README.rst
+++ b/tests/part/README.rst
@@ -44,6 +44,7 @@
 basic         one density and one force batch
 edge          isolated particles, u = 0, one-sided supports, wrap
 repeat_limit  h iterations up to the fourth repeat
+clump         tests that leave the Newton step above the target (ECO 2)
 barrier       configuration change between batches
 barrier_open  configuration record that arrives inside an open batch
 reset         reset of four cycles in mid-traffic, then fresh traffic
diff -ruN a/tests/part/run.sh b/tests/part/run.sh
--- a/tests/part/run.sh
+++ b/tests/part/run.sh
@@ -7,7 +7,7 @@
 set -u
 root=$(cd "$(dirname "$0")/../.." && pwd)
 out=${OUT:-$root/build/partctl/part}
-runs=${*:-corrupt basic edge repeat_limit barrier barrier_open reset reset_pulse short random1 random2 random3 workload}
+runs=${*:-corrupt basic edge repeat_limit clump barrier barrier_open reset reset_pulse short random1 random2 random3 workload}
 mkdir -p "$out"
 
 # Build
