# =====================================================================
# check_common.py
# Common functions of the project's own checks
# =====================================================================

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_VERILOG = KIT / "verilog" / "stdcell"
SEQ_MODELS = KIT_VERILOG / "asap7sc7p5t_SEQ_RVT_TT_220101.v"


class CheckError(Exception):
    """A check that cannot run. It ends as a failure, never as a pass."""


def verdict(name, passed, lines):
    for line in lines:
        print(f"  {line}")
    print(f"CHECK {'PASS' if passed else 'FAIL'} {name}")
    return 0 if passed else 1


def cannot_run(name, reason):
    print(f"  cannot run: {reason}")
    print(f"CHECK FAIL {name}")
    return 1


def build_folder(*parts):
    folder = ROOT / "build" / "checks"
    for part in parts:
        folder = folder / part
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"{what} not found: {path}")
    return path


def tool(variable, default):
    """A tool's command line, from the environment that the make include sets."""
    value = os.environ.get(variable, default)
    if not value:
        raise CheckError(f"${variable} is not set; run the check through make")
    return value.split()


# The kit's Verilog has the clock gate only in its RVT flavour, so the LVT
# cell that the RTL names is mapped onto it at run time.
ICG_WRAPPER = """\
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
"""


def icg_wrapper(folder):
    need_file(SEQ_MODELS, "the kit's sequential cell models")
    path = pathlib.Path(folder) / "icg_lvt.v"
    path.write_text(ICG_WRAPPER)
    return [path, SEQ_MODELS]


def run(command, log, timeout, cwd=None):
    """Run a command into a log. A time-out or a missing program is a CheckError."""
    try:
        with open(log, "w") as stream:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except FileNotFoundError as error:
        raise CheckError(f"{command[0]} is not installed ({error})")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{pathlib.Path(command[0]).name} ran past {timeout} s, see {log}")
    return result.returncode


def tail(path, count=20):
    try:
        return pathlib.Path(path).read_text(errors="replace").splitlines()[-count:]
    except OSError:
        return []


def main_guard(name, body):
    try:
        sys.exit(body())
    except CheckError as error:
        sys.exit(cannot_run(name, str(error)))
