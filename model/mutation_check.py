#!/usr/bin/env python3
# =====================================================================
# mutation_check.py
# Shows every model test failing on a broken model
# =====================================================================

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = "tests/model"

# name, file, original text, broken text, test that must fail
MUTANTS = [
    ("zero-input", "fp.py", "if ea == 0 or eb == 0:\n            return 0",
     "if ea == 0 and eb == 0:\n            return 0", "test_fp.py::test_zero_inputs"),
    ("no-saturation", "fp.py", "return (s << (self.E + self.F)) | self.MAXF\n        return",
     "return (s << (self.E + self.F)) | ((e & self.exp_mask) << self.F)\n        return",
     "test_fp.py::test_saturation"),
    ("signed-flush", "fp.py", "if e <= 0:\n            return 0\n        if e > self.EMAX",
     "if e <= 0:\n            return s << (self.E + self.F)\n        if e > self.EMAX",
     "test_fp.py::test_flush"),
    ("negative-zero-sum", "fp.py", "if m == 0:\n            return 0",
     "if m == 0:\n            return s_big << (self.E + self.F)",
     "test_fp.py::test_cancellation"),
    ("tie-sign", "fp.py", "if m == 0:\n            return 0",
     "if m == 0:\n            return sa << (self.E + self.F)",
     "test_fp.py::test_equal_magnitude_tie"),
    ("no-guard-bits", "fp.py", "GUARD = 3", "GUARD = 0", "test_fp.py::test_add_vectors"),
    ("mul-rounds-up", "fp.py", "frac = (p >> F) & self.frac_mask",
     "frac = ((p + (1 << (F - 1))) >> F) & self.frac_mask",
     "test_fp.py::test_mul_truncates_exact_product"),
    ("add-rounds-up", "fp.py", "frac = (m >> (n - F)) & self.frac_mask",
     "frac = ((m + (1 << (n - F)) - 1) >> (n - F)) & self.frac_mask",
     "test_fp.py::test_add_near_exponents_truncates_exact_sum"),
    ("unsigned-compare", "fp.py", "return -magnitude if s else magnitude",
     "return magnitude", "test_fp.py::test_comparisons"),
    ("recip-seed-only", "fp.py", "y = self.mul(y0, t)\n        if y == 0",
     "y = y0\n        if y == 0", "test_fp.py::test_recip_error"),
    ("rsqrt-odd-exponent", "fp.py", "* (2 if odd else 1)", "* 1", "test_fp.py::test_rsqrt_error"),
    ("recip-zero", "fp.py", "if e == 0:\n            return self.MAXF\n        ey, seed_frac = self.recip_seed",
     "if e == 0:\n            return 0\n        ey, seed_frac = self.recip_seed",
     "test_fp.py::test_recip_rsqrt_special"),
    ("recip-seed-table", "fp.py", "s = (1 << 17) // (256 + 2 * k + 1)",
     "s = (1 << 17) // (256 + 2 * k)", "test_fp.py::test_recip_rsqrt_vectors"),
    ("sqrt-is-rsqrt", "fp.py", "return self.mul(a, self.rsqrt(a))", "return self.rsqrt(a)",
     "test_fp.py::test_sqrt_values"),
    ("fix-exponent", "fp.py", "e = 127 + p - 16", "e = 127 + p - 15",
     "test_fp.py::test_fix_to_fp24_vectors"),
    ("fix-rounds", "fp.py", "frac = (mag >> (p - 15)) & 0x7FFF",
     "frac = ((mag + (1 << (p - 15)) - 1) >> (p - 15)) & 0x7FFF",
     "test_fp.py::test_fix_to_fp24_truncates"),
    ("fp16-saturation", "fp.py", "return (s << 15) | FP16.MAXF", "return (s << 15) | (31 << 10)",
     "test_fp.py::test_width_changes"),
    ("segment-select", "kernel.py", "return 2 + (f >> 14)", "return 2 + (f >> 13)",
     "test_kernel.py::test_segment_boundaries"),
    ("segment-top", "kernel.py", "return 4 + (f >> 13)", "return 4 + (f >> 14)",
     "test_kernel.py::test_segment_random"),
    ("fit-quadratic", "kernel.py", "w_coeffs = [fp24_nearest(c) for c in fit_segment(w_exact, segment)]",
     "w_coeffs = [fp24_nearest(c) for c in fit_segment(w_exact, segment)][:3] + [0]",
     "test_kernel.py::test_fit_accuracy"),
    ("fit-shifted", "kernel.py", "high = Fraction(segment + 1, 2)", "high = Fraction(segment + 2, 2)",
     "test_kernel.py::test_fit_continuity"),
    ("nscale", "kernel.py", "NSCALE = Fraction(32, 3) * PI", "NSCALE = Fraction(4, 3) * PI",
     "test_kernel.py::test_nscale_value"),
    ("nscale-lattice", "kernel.py", "NSCALE = Fraction(32, 3) * PI", "NSCALE = Fraction(33, 3) * PI",
     "test_kernel.py::test_lattice_neighbour_number"),
    ("density-h-power", "partition.py", "ih3 = FP32.mul(FP32.mul(ih32, ih32), ih32)",
     "ih3 = FP32.mul(ih32, ih32)", "test_model.py::test_density_against_float"),
    ("repeat-limit", "partition.py", "REPEATS_MAX = 4", "REPEATS_MAX = 3",
     "test_model.py::test_self_pair_only_sum"),
    ("newton-sign", "partition.py", "newton = to24(FP32.add(to32(h), step))",
     "newton = to24(FP32.sub(to32(h), step))", "test_model.py::test_repeat_sweeps_converge"),
    ("no-clamp", "partition.py", "self.h_next = FP24.min(FP24.max(newton, half), twice)",
     "self.h_next = newton", "test_model.py::test_h_update_bounds"),
    ("slope-strict", "partition.py", "FP32.ge(slope, 0)", "FP32.gt(slope, 0)",
     "test_model.py::test_h_doubles_without_neighbours"),
    ("limit-compare", "partition.py", "if self.converged or repeats == REPEATS_MAX:",
     "if self.converged or repeats > REPEATS_MAX:", "test_model.py::test_no_update_at_repeat_limit"),
    ("rho-flag", "spine.py", "header |= 1 << (ZERO_DENSITY_BIT - HEADER_LOW)", "pass",
     "test_model.py::test_isolated_particle_outside_j_set"),
    ("one-sided-gradient", "partition.py",
     "gs = FP24.add(FP24.mul(fi, pi.ih5), FP24.mul(fj, pj.ih5))", "gs = FP24.mul(fi, pi.ih5)",
     "test_model.py::test_momentum_conservation"),
    ("viscosity-sign", "partition.py", "visc = FP24.mul(FP24.sub(t2, t1), irhoij)",
     "visc = FP24.mul(FP24.sub(t1, t2), irhoij)", "test_model.py::test_force_against_float"),
    ("no-mask-j", "partition.py",
     "    fj = 0\n    if FP24.lt(q2j, FP24.FOUR):\n        fj = horner",
     "    fj = 0\n    if True:\n        fj = horner", "test_model.py::test_pair_outside_both_supports_is_zero"),
    ("mask-j-by-i", "partition.py", "    if FP24.lt(q2j, FP24.FOUR):", "    if FP24.lt(q2i, FP24.FOUR):",
     "test_model.py::test_pair_inside_one_support"),
    ("eos-gamma", "spine.py", "gm1 = FP32.sub(gamma32, FP32.ONE)", "gm1 = gamma32",
     "test_model.py::test_eos_values"),
    ("eos-u-field", "spine.py", "u = field(result, 32, 32)", "u = field(result, 0, 32)",
     "test_model.py::test_eos_u_zero"),
    ("eos-rho-zero", "spine.py", "if FP32.is_zero(rho):", "if False:",
     "test_model.py::test_eos_rho_zero"),
    ("eos-on-force", "spine.py", "if (result >> 191) & 1:\n        return result",
     "if False:\n        return result", "test_model.py::test_force_passes_eos"),
    ("config-shared", "spine.py", "OpenBatch(pass_kind, i_count, j_count, self.config.copy())",
     "OpenBatch(pass_kind, i_count, j_count, self.config)",
     "test_model.py::test_configuration_inside_open_batch"),
    ("no-last-check", "spine.py", "if bool(last) != at_end:", "if False:",
     "test_model.py::test_protocol_errors"),
    ("tolerance-default", "scene.py", '"ntol": 2.0,', '"ntol": 2.5,',
     "test_cases.py::test_cases_current"),
]

# name, case file, line number (negative from the end), replacement, test that must fail
CASE_MUTANTS = [
    ("case-no-sentinel", "basic/ingress.hex", -1, None, "test_cases.py::test_case_format[basic]"),
    ("case-short-line", "reset/after_expected.hex", 3, "0" * 49,
     "test_cases.py::test_case_format[reset]"),
    ("case-batch-end", "edge/expected.hex", 0, "00" + "4" + "0" * 47,
     "test_cases.py::test_case_format[edge]"),
    ("case-stale", "workload/expected.hex", 100, "0" * 50, "test_cases.py::test_cases_current"),
]


def pytest_run(model_path, test, cases_path=None):
    env = dict(os.environ, SPH_MODEL_PATH=model_path, PYTHONDONTWRITEBYTECODE="1")
    if cases_path:
        env["SPH_CASES_PATH"] = cases_path
    command = [sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider",
               os.path.join(TESTS, test)]
    done = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True,
                          timeout=300)
    return done.returncode


def check(mutant, scratch):
    name, filename, original, broken, test = mutant
    copy = os.path.join(scratch, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "model", "sph_model"), os.path.join(copy, "sph_model"))
    path = os.path.join(copy, "sph_model", filename)
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        return name, test, "mutation text not found once"
    with open(path, "w") as handle:
        handle.write(text.replace(original, broken))
    code = pytest_run(copy, test)
    # exit code 1 means tests ran and failed; anything else is not a clean kill
    return name, test, "failed as expected" if code == 1 else "NOT KILLED (exit %d)" % code


def check_case(mutant, scratch):
    name, filename, line, replacement, test = mutant
    copy = os.path.join(scratch, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), os.path.join(copy, "cases"))
    path = os.path.join(copy, "cases", filename)
    with open(path) as handle:
        lines = handle.read().split("\n")[:-1]
    if replacement is None:
        del lines[line]
    else:
        lines[line] = replacement
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    code = pytest_run(os.path.join(ROOT, "model"), test, os.path.join(copy, "cases"))
    return name, test, "failed as expected" if code == 1 else "NOT KILLED (exit %d)" % code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build", "model", "mutants"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # baseline
    baseline = pytest_run(os.path.join(ROOT, "model"), "")
    if baseline != 0:
        print("model tests fail on the unmodified model (exit %d)" % baseline)
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda m: check(m, args.scratch), MUTANTS))
        outcomes += list(pool.map(lambda m: check_case(m, args.scratch), CASE_MUTANTS))
    tests = set()
    for name, test, verdict in outcomes:
        print("%-22s %-62s %s" % (name, test, verdict))
        if verdict == "failed as expected":
            tests.add(test)
    escaped = [o for o in outcomes if o[2] != "failed as expected"]
    print("%d mutants, %d killed, %d tests shown to fail" % (len(outcomes),
          len(outcomes) - len(escaped), len(tests)))
    return 1 if escaped else 0


if __name__ == "__main__":
    sys.exit(main())
