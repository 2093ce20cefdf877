# =====================================================================
# test_cases.py
# Testbench case files are current and well formed
# =====================================================================

import filecmp
import importlib.util
import os

import pytest

# load the model under test before the generator puts its own folder first
import sph_model  # noqa: F401

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.environ.get("SPH_CASES_PATH", os.path.join(ROOT, "tests", "cases"))
NAMES = ("basic", "workload", "barrier", "barrier_open", "repeat_limit", "edge", "reset")


def case_files(name):
    if name == "reset":
        return (("ingress.hex", 66), ("expected.hex", 50), ("after.hex", 66),
                ("after_expected.hex", 50))
    return (("ingress.hex", 66), ("expected.hex", 50))


@pytest.mark.parametrize("name", NAMES)
def test_case_format(name):
    for filename, digits in case_files(name):
        with open(os.path.join(CASES, name, filename)) as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == ""
        lines = lines[:-1]
        assert lines[-1] == "f" * digits
        assert len(lines) > 1
        for line in lines[:-1]:
            assert len(line) == digits
            value = int(line, 16)
            if digits == 66:
                assert value >> 261 == 0
            else:
                assert value >> 194 == 0
                assert (value >> 190) & 1 == 0


def test_cases_current(tmp_path):
    spec = importlib.util.spec_from_file_location("gen_cases",
                                                  os.path.join(ROOT, "model", "gen_cases.py"))
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    generator.generate(str(tmp_path))
    for name in NAMES:
        for filename, _ in case_files(name):
            assert filecmp.cmp(os.path.join(CASES, name, filename),
                               str(tmp_path / name / filename), shallow=False), (name, filename)
    assert filecmp.cmp(os.path.join(CASES, "README.rst"), str(tmp_path / "README.rst"),
                       shallow=False)
