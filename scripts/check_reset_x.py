#!/usr/bin/env python3
# =====================================================================
# check_reset_x.py
# Four-state reset simulation of sph_top
# =====================================================================

import argparse
import os
import re

from check_common import ROOT, CheckError, build_folder, icg_wrapper, main_guard, need_file, run, verdict

NAME = "reset_x"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Control outputs of sph_top after reset from an all-unknown start")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (a scratch copy for the bad-input run)")
    parser.add_argument("--reset-cycles", type=int, default=16, help="cycles with core_rst_n low")
    parser.add_argument("--check-cycles", type=int, default=200, help="cycles judged after the release")
    parser.add_argument("--out", default=None, help="build folder (build/checks/reset_x)")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def file_list(arguments, folder):
    rtl = ROOT / arguments.rtl
    package = need_file(rtl / "sph_pkg.sv", "the shared package")
    need_file(rtl / "sph_top.sv", "the top RTL")
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    if not models:
        raise CheckError("no SRAM models in tb/models")
    sources += models + icg_wrapper(folder)
    sources.append(need_file(ROOT / "tests/checks/reset/tb_reset_x.sv", "the reset bench"))
    path = folder / "files.f"
    path.write_text("".join(f"{source}\n" for source in sources))
    return path


def main():
    arguments = parse_arguments()
    folder = build_folder("reset_x") if arguments.out is None else ROOT / arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    files = file_list(arguments, folder)

    hook = os.environ.get("SIM_FOUR_STATE", str(ROOT / "tools/sim_four_state.sh"))
    need_file(hook, "the four-state simulation hook")
    log = folder / "run.log"
    log.unlink(missing_ok=True)
    status = run([hook, files, "tb_reset_x", log, f"+reset_cycles={arguments.reset_cycles}",
                  f"+check_cycles={arguments.check_cycles}"], folder / "hook.log", arguments.timeout)
    if not log.is_file():
        raise CheckError(f"the simulation wrote no log, see {folder / 'hook.log'}")
    text = log.read_text(errors="replace")

    start = re.search(r"^RESET_X start unknown=(\d+) of (\d+)$", text, re.M)
    end = re.search(r"^RESET_X end reset_cycles=(\d+) checked=(\d+) signals=(\d+) unknown=(\d+)$", text, re.M)
    if not start or not end:
        raise CheckError(f"the bench did not finish (exit {status}), see {log}")
    start_unknown = int(start[1])
    reset_cycles, checked, signals, unknown = (int(value) for value in end.groups())

    lines, passed = [], True
    lines.append(f"reset held {reset_cycles} cycles, {signals} control signals judged in {checked} cycles after the release")
    if start_unknown == 0:
        passed = False
        lines.append("no control signal was unknown before the first edge, so the run was not four-state")
    else:
        lines.append(f"{start_unknown} of {signals} control signals unknown at the start")
    found = re.findall(r"^RESET_X unknown (\S+) = (\S+) in cycle (\d+) after the release$", text, re.M)
    if unknown or found:
        passed = False
        lines += [f"unknown: {name} = {value} from cycle {cycle} after the release" for name, value, cycle in found]
    else:
        lines.append("every control signal known in every judged cycle")
    if status != 0:
        passed = False
        lines.append(f"the simulator exited with {status} (an assertion or error fired), see {log}")
    lines.append(f"RTL {arguments.rtl}, log {log}")
    return verdict(NAME, passed, lines)


if __name__ == "__main__":
    main_guard(NAME, main)
