#!/usr/bin/env python3
# =====================================================================
# mutants.py
# Breaks the spine once per rule and expects the testbench to fail
# =====================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "spine" / "mutants"

# file, text to replace, replacement, rule that the testbench must catch
MUTANTS = [
    ("sph_parse.sv", "& (open_count == '0)", "", "barrier waits for started batches"),
    ("sph_parse.sv", "& ~(config_pending & main_command)", "", "pending configuration stops commands"),
    ("sph_parse.sv", "assign in_take   = in_valid & main_free;",
     "assign in_take   = in_valid & main_free & ~(in_config & config_pending);",
     "several configuration records inside an open batch"),
    ("sph_parse.sv", "& ready_copy[main_part]", "", "push only against the ready copy"),
    ("sph_arbiter.sv", "assign grant_open = ~expect_valid[0] &", "assign grant_open =",
     "one grant every second cycle"),
    ("sph_arbiter.sv", "& (reserved < COUNT_BITS'(ROOM))", "", "egress room reserved"),
    ("sph_egress.sv", "assign load_second = ~buffer_empty & head_sent;",
     "assign load_second = ~buffer_empty;", "two beats per result"),
    ("sph_eos.sv", "result[180]     = rho_zero;", "", "zero-density flag"),
    ("sph_eos.sv", "if (rho_zero) begin", "if (1'b0) begin", "zero density gives zeros"),
    ("sph_eos.sv", "gm1 <= MINUS_ONE;", "gm1 <= '0;", "reset value of gm1"),
    ("sph_spine.sv", "assign rst_next_n = rst_pin_n & (&part_rst_n) & part_rst_seen_n;",
     "assign rst_next_n = rst_pin_n;", "reset stretched over the partitions"),
    ("sph_spine.sv", "assign port_rst_n = core_rst_n & rst_next_n;",
     "assign port_rst_n = rst_next_n;", "ports quiet from the cycle after the pin falls"),
    ("sph_ingress.sv", "out_data <= skid_data;", "out_data <= ing_data;", "skid buffer keeps its beat"),
    ("sph_station.sv", "rec_valid <= in_valid;", "rec_valid <= in_valid & {1'b1, ~in_data[3]};",
     "records reach the right partition"),
]


def main():
    failures = 0
    for number, (name, old, new, rule) in enumerate(MUTANTS):
        folder = OUT / ("mutant_%02d" % number)
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(ROOT / "rtl", folder / "rtl")
        path = folder / "rtl" / name
        text = path.read_text()
        if text.count(old) != 1:
            print("MUTANT %02d not applied: text not found once in %s" % (number, name))
            failures += 1
            continue
        path.write_text(text.replace(old, new))
        environment = dict(os.environ, SPINE_RTL=str(folder / "rtl"), SPINE_OUT=str(folder / "tb"))
        run = subprocess.run([str(ROOT / "tests" / "spine" / "run.sh")], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        caught = run.returncode != 0
        first = next((line for line in run.stdout.splitlines()
                      if line.startswith("ERROR") or "Assertion failed" in line), "")
        print("MUTANT %02d %-8s %-48s %s" % (number, "caught" if caught else "MISSED", rule, first[:90]))
        if not caught:
            failures += 1
    if failures:
        print("SPINE MUTANTS FAIL: %d not caught" % failures)
        sys.exit(1)
    print("SPINE MUTANTS PASS")


if __name__ == "__main__":
    main()
