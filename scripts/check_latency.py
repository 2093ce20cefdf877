#!/usr/bin/env python3
# =====================================================================
# check_latency.py
# Ingress and egress latency bounds of sph_top
# =====================================================================

import argparse
import re

from check_common import ROOT, CheckError, build_folder, icg_wrapper, main_guard, need_file, run, tail, tool, verdict

NAME = "latency"
PARTS = ("sw", "nw", "se", "ne")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Ingress and egress latency of sph_top in simulation")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (the patched copy for an ECO)")
    parser.add_argument("--case", default="tests/cases/basic", help="case folder with ingress.hex and expected.hex")
    parser.add_argument("--ingress-limit", type=int, default=5, help="cycles from the ingress pins to rec_valid")
    parser.add_argument("--egress-limit", type=int, default=12, help="cycles from res_valid to the last egress beat")
    parser.add_argument("--part", nargs="*", default=[], help="sources that stand in for sph_part")
    parser.add_argument("--plusargs", default="", help="extra plusargs of the bench")
    parser.add_argument("--out", default=None, help="build folder (build/checks/latency)")
    parser.add_argument("--reuse", action="store_true", help="run the last build again")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def build(arguments, folder):
    bench = need_file(ROOT / "tests/checks/latency/tb_latency.sv", "the latency bench")
    rtl = ROOT / arguments.rtl
    sources = [need_file(rtl / "sph_pkg.sv", "the shared package")]
    sources += [need_file(ROOT / path, "a stand-in source") for path in arguments.part]
    sources += icg_wrapper(folder)
    sources += [need_file(rtl / "sph_top.sv", "the top RTL"), bench]

    command = tool("VERILATOR", "verilator") + [
        "--binary", "--timing", "-j", "4", "--top-module", "tb_latency", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "-y", rtl, "-y", ROOT / "tb/models", "+libext+.sv",
        "--Mdir", folder / "obj", "-o", "tb_latency"] + sources
    log = folder / "build.log"
    if run(command, log, 900) != 0:
        errors = [line for line in tail(log, 200) if line.startswith("%Error")]
        raise CheckError(f"the bench did not build ({'; '.join(errors[:3]) or 'no message'}), see {log}")
    return folder / "obj" / "tb_latency"


def measure(arguments, program, folder):
    case = need_file(ROOT / arguments.case / "ingress.hex", "the case's ingress file").parent
    need_file(case / "expected.hex", "the case's expected file")
    log = folder / "run.log"
    status = run([program, f"+case={case}"] + arguments.plusargs.split(), log, arguments.timeout)
    text = log.read_text(errors="replace")
    if status != 0:
        raise CheckError(f"the bench exited with {status}, see {log}")
    return text, log


def judge(arguments, text, log):
    ingress = {match[0]: tuple(int(value) for value in match[1:])
               for match in re.findall(r"^LATENCY ingress part=(\w+) beats=(\d+) min=(\d+) max=(\d+) obstructed=(\d+)$", text, re.M)}
    egress = {match[0]: tuple(int(value) for value in match[1:])
              for match in re.findall(r"^LATENCY egress part=(\w+) results=(\d+) min=(\d+) max=(\d+) obstructed=(\d+)$", text, re.M)}
    end = re.search(r"^LATENCY end cycles=(\d+) sent=(\d+) of (\d+) results=(\d+) of (\d+) stalled=(\d+) errors=(\d+)$",
                    text, re.M)
    if not end or set(ingress) != set(PARTS) or set(egress) != set(PARTS):
        raise CheckError(f"the bench printed no complete summary, see {log}")
    cycles, sent, beats, received, results, stalled, errors = (int(value) for value in end.groups())

    lines, passed = [], True
    for part in PARTS:
        count, best, worst, obstructed = ingress[part]
        good = count > 0 and worst <= arguments.ingress_limit
        passed &= good
        lines.append(f"ingress {part}  {count:5d} beats    min {best:3d}  max {worst:3d} cycles  (at most "
                     f"{arguments.ingress_limit})  {obstructed} obstructed" + ("" if good else "  FAIL"))
    for part in PARTS:
        count, best, worst, obstructed = egress[part]
        good = count > 0 and worst <= arguments.egress_limit
        passed &= good
        lines.append(f"egress  {part}  {count:5d} results  min {best:3d}  max {worst:3d} cycles  (at most "
                     f"{arguments.egress_limit})  {obstructed} obstructed" + ("" if good else "  FAIL"))

    if stalled:
        lines.append(f"egr_ready was low in {stalled} cycles")
    if sent != beats or received != results:
        passed = False
        lines.append(f"incomplete: {sent} of {beats} beats sent, {received} of {results} results received")
    if errors:
        passed = False
        lines += [line for line in text.splitlines() if line.startswith("LATENCY ERROR")][:10]
    lines.append(f"{cycles} cycles, case {arguments.case}, log {log}")
    return passed, lines


def main():
    arguments = parse_arguments()
    folder = build_folder("latency") if arguments.out is None else ROOT / arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    program = folder / "obj" / "tb_latency"
    if not (arguments.reuse and program.is_file()):
        program = build(arguments, folder)
    text, log = measure(arguments, program, folder)
    passed, lines = judge(arguments, text, log)
    return verdict(NAME, passed, lines)


if __name__ == "__main__":
    main_guard(NAME, main)
