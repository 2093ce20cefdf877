# =====================================================================
# eco3.patch
# ECO 3: a W with the all-ones exponent reaches S1 unchanged
# =====================================================================

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11",
       "+case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12",
       "+case=reset +egr_block_at=100 +egr_block_len=6000 +egr_stall_pct=30 +seed=6",
-      "+case=barrier",
+      "+case=exponent_255",
       "+case=barrier_open",
       "+case=repeat_limit",
       "+case=edge",
diff -ruN a/designs/sph_part.json b/designs/sph_part.json
--- a/designs/sph_part.json
+++ b/designs/sph_part.json
@@ -71,7 +71,7 @@
       "+case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11",
       "+case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12",
       "+case=reset +egr_block_at=100 +egr_block_len=6000 +egr_stall_pct=30 +seed=6",
-      "+case=barrier",
+      "+case=exponent_255",
       "+case=barrier_open",
       "+case=repeat_limit",
       "+case=edge",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -441,6 +441,31 @@
     return {"ingress": beats}
 
 
+# W c0 of segment 1 with the all-ones exponent, and the j record's x
+# (-0.866) and mass (2^-120), which put q2i in segment 1 and keep m_j W
+# finite
+ONES_C0 = 0x7FA222
+ONES_X = 0xFFFF224E
+ONES_MASS = 0x038000
+
+
+def case_exponent_255():
+    """One density pair whose W is a c0 with the all-ones exponent.
+
+    Only two configuration records are sent, so every other register keeps
+    its reset value of 0. Each Horner product is then zero, W = c0, and
+    nscale = 2^-100 keeps N finite. ntol, with the all-ones exponent as
+    well, passes the test on the first sweep.
+    """
+    parameters = [FP24.from_float(1.5), 0, 0, 0, 0, 0x7FFFFF, FP24.from_float(2.0 ** -100)]
+    beats = [(pack_side(0, 0, KIND_CONFIG), pack_config(1, [ONES_C0] + [0] * 7)),
+             (pack_side(0, 0, KIND_CONFIG), pack_config(8, parameters))]
+    i_record = Body(0.0, 0.0, 0.0, vx=0.25, vy=-0.5, vz=0.125, h=1.0, pt=0.5).record()
+    j_record = i_record.copy(x=ONES_X, m=ONES_MASS)
+    beats += batch_beats(0, PASS_DENSITY, [i_record], [j_record])
+    return {"ingress": beats}
+
+
 CASES = (
     ("basic", case_basic, "Configuration, then one density and one force batch a partition"),
     ("workload", case_workload, "Sustained traffic for the pair rate"),
@@ -452,6 +477,7 @@
     ("reset", case_reset, "Traffic cut by a reset, then fresh traffic"),
     ("negative_rho", case_negative_rho, "Case basic, then density batches with negative masses"),
     ("clump", case_clump, "Case negative_rho, then density batches whose test leaves the Newton step"),
+    ("exponent_255", case_exponent_255, "One density pair whose W has the all-ones exponent"),
 )
 
 
@@ -780,6 +806,17 @@
   results. The case replaces negative_rho in the bench, since it holds
   the same traffic first.
 
+exponent_255
+  One density batch on sw of one i and one j record, with no other
+  traffic. Two configuration records set W c0 of segment 1 to 0x7FA222,
+  whose exponent field is all ones, gamma to 1.5, ntol to 0x7FFFFF and
+  nscale to 2^-100, and every other register keeps its reset value of 0.
+  The pair's q2i lies just below 0.75, in segment 1, so every Horner
+  product is zero and W is c0 unchanged. S1 is to32(W) = 0x7FA22200 and
+  N is 0x4DA222, which a W saturated to MAXF on its way to S1 would lower
+  to 0x4D7FFF. The case replaces the plain run of barrier in the bench,
+  whose traffic the run with ingress gaps and egress stalls keeps.
+
 3. Workload batches
 ===================
 
diff -ruN a/model/mutation_check.py b/model/mutation_check.py
--- a/model/mutation_check.py
+++ b/model/mutation_check.py
@@ -87,6 +87,9 @@
      "if FP32.is_zero(self.n):", "test_model.py::test_fallback_follows_err_sign"),
     ("fallback-zero-count", "partition.py", "if FP32.is_zero(self.n) or miss >> 31:",
      "if miss >> 31:", "test_model.py::test_fallback_zero_count_doubles"),
+    ("w-through-multiplier", "partition.py", "to32(FP24.mul(pj.record.m, w)), to32(w),",
+     "to32(FP24.mul(pj.record.m, w)), to32(FP24.mul(w, FP24.ONE)),",
+     "test_model.py::test_all_ones_w_reaches_s1"),
     ("limit-compare", "partition.py", "if self.converged or repeats == REPEATS_MAX:",
      "if self.converged or repeats > REPEATS_MAX:", "test_model.py::test_no_update_at_repeat_limit"),
     ("rho-flag", "spine.py", "header |= 1 << (NOT_POSITIVE_BIT - HEADER_LOW)", "pass",
diff -ruN a/rtl/sph_combiner.sv b/rtl/sph_combiner.sv
--- a/rtl/sph_combiner.sv
+++ b/rtl/sph_combiner.sv
@@ -154,8 +154,9 @@
   // 18     -fs dz / q2i F
   //
   // In the density pass the last three steps multiply by one, which
-  // returns every value the kernel and the first stages produce unchanged,
-  // and a3 multiplies zero.
+  // returns the products m_j W and q2i F unchanged, and a3 multiplies zero.
+  // W itself can carry the all-ones exponent, which a product saturates, so
+  // a1 takes W past the multiplier.
   logic [STAGES-1:0][23:0] mul_0_a;
   logic [STAGES-1:0][23:0] mul_0_b;
   logic [STAGES-1:0][23:0] mul_0_y;
@@ -205,6 +206,8 @@
   logic [23:0] dz_18;
   logic [23:0] gradient_i_16;
   logic [23:0] value_a_17;
+  logic [23:0] value_a_18;
+  logic [23:0] value_1_18;
   logic [23:0] gradient_j_18;
   logic [23:0] force_17;
   logic [23:0] force_18;
@@ -594,9 +597,19 @@
     .q         (add_0_out)
   );
 
+  localparam int VALUE_A_18 = reach(0, 17);
+
+  sph_stage_hold #(.STAGES(STAGES), .FROM(VALUE_A_18), .TO(18)) u_value_a_18 (
+    .stage_clk (stage_clk),
+    .d         (value_a_17),
+    .q         (value_a_18)
+  );
+
+  assign value_1_18 = pass[18] ? mul_0_y[17] : value_a_18;
+
   sph_stage_hold #(.STAGES(STAGES), .FROM(18), .TO(LATENCY)) u_out_1 (
     .stage_clk (stage_clk),
-    .d         (mul_0_y[17]),
+    .d         (value_1_18),
     .q         (add_1_out)
   );
 
diff -ruN a/tests/bench/runs b/tests/bench/runs
--- a/tests/bench/runs
+++ b/tests/bench/runs
@@ -3,7 +3,7 @@
 +case=basic +ing_gap_pct=40 +egr_stall_pct=50 +seed=11
 +case=barrier +ing_gap_pct=25 +egr_stall_pct=35 +seed=12
 +case=reset +egr_block_at=100 +egr_block_len=6000 +egr_stall_pct=30 +seed=6
-+case=barrier
++case=exponent_255
 +case=barrier_open
 +case=repeat_limit
 +case=edge
diff -ruN a/tests/model/test_cases.py b/tests/model/test_cases.py
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -15,7 +15,7 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 CASES = os.environ.get("SPH_CASES_PATH", os.path.join(ROOT, "tests", "cases"))
 NAMES = ("basic", "workload", "barrier", "barrier_open", "repeat_limit", "edge", "reset",
-         "negative_rho", "clump")
+         "negative_rho", "clump", "exponent_255")
 
 
 def case_files(name):
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -9,7 +9,8 @@
 import pytest
 
 from sph_model.fp import FP24, FP32, to32
-from sph_model.partition import Batch, DensityTest, Prepared, accumulate, density_addends
+from sph_model.partition import (Batch, Config, DensityTest, Prepared, accumulate,
+                                 density_addends)
 from sph_model.records import (KIND_CONFIG, KIND_J, PASS_DENSITY, PASS_FORCE, Particle,
                                pack_config, unpack_header)
 from sph_model.scene import (Body, batch_beats, central, cloud, config_beats, distance,
@@ -230,6 +231,26 @@
 
 
 # ---------------------------------------------------------------------
+# All-ones exponent
+# ---------------------------------------------------------------------
+
+def test_all_ones_w_reaches_s1():
+    # W c0 of segment 1 alone, so every Horner product is zero and W = c0
+    config = Config()
+    config.write(1, [0x7FA222] + [0] * 8)
+    config.write(8, [FP24.from_float(1.5), 0, 0, 0, 0, 0x7FFFFF, FP24.from_float(2.0 ** -100),
+                     0, 0])
+    i_record = Particle(h=FP24.ONE, pt=FP24.HALF)
+    j_record = Particle(x=0xFFFF224E, m=0x038000, h=FP24.ONE)
+    addends = density_addends(Prepared(i_record, config), Prepared(j_record, config), config)
+    assert addends == (0x43A22200, 0x7FA22200, 0, 0)
+
+    result = Batch(PASS_DENSITY, [i_record], [j_record], config).run()[0]
+    assert (result >> 88) & 0xFFFFFF == 0x4DA222
+    assert header(result)["repeats"] == 0
+
+
+# ---------------------------------------------------------------------
 # Force pass
 # ---------------------------------------------------------------------
 
diff -ruN a/tests/part/README.rst b/tests/part/README.rst
--- a/tests/part/README.rst
+++ b/tests/part/README.rst
@@ -45,6 +45,7 @@
 edge          isolated particles, u = 0, one-sided supports, wrap
 repeat_limit  h iterations up to the fourth repeat
 clump         tests that leave the Newton step above the target (ECO 2)
+exponent_255  W with the all-ones exponent carried to S1 unchanged (ECO 3)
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
-runs=${*:-corrupt basic edge repeat_limit clump barrier barrier_open reset reset_pulse short random1 random2 random3 workload}
+runs=${*:-corrupt basic edge repeat_limit clump exponent_255 barrier barrier_open reset reset_pulse short random1 random2 random3 workload}
 mkdir -p "$out"
 
 # Build
