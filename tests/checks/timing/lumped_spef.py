#!/usr/bin/env python3
# =====================================================================
# lumped_spef.py
# Lumped parasitics for the hand-made test netlists
# =====================================================================

# Every net gets one capacitance and no resistance, which is enough for
# the timer to count it as annotated. The output goes to build/ only.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))

from check_scan_shift import Chains, read_netlist  # noqa: E402


def escaped(name):
    """A bus bit keeps its brackets. Any other character but letters, digits and '_' is escaped."""
    if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
        return name
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Write a lumped SPEF for a small structural netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cap-ff", type=float, default=1.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop", action="append", default=[],
                        help="leave this net out, as a bad input for the annotation count")
    arguments = parser.parse_args()

    modules = read_netlist(pathlib.Path(arguments.netlist))
    chains = Chains(modules, arguments.top, {})
    module = chains.module

    nets = {}
    for instance in module.instances.values():
        for pin, net in chains.pins[instance.name].items():
            if net.startswith("const_"):
                continue
            direction = "O" if chains.is_output(instance.cell, pin) else "I"
            nets.setdefault(net, []).append(f"*I {escaped(instance.name)}:{pin} {direction}")
    ports = []
    for port, (high, width, direction) in module.ports.items():
        names = [port] if width == 1 and high == 0 else [f"{port}[{index}]" for index in range(width)]
        for name in names:
            kind = "I" if direction == "input" else "O"
            ports.append(f"{name} {kind}")
            nets.setdefault(name, []).append(f"*P {name} {kind}")

    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{arguments.top}"', '*DATE "0"', '*VENDOR "test"',
             '*PROGRAM "lumped_spef.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", "", "*PORTS"] + ports + [""]
    for dropped in arguments.drop:
        if dropped not in nets:
            sys.exit(f"lumped_spef.py: no net {dropped} to leave out")
    for net, connections in nets.items():
        if net in arguments.drop:
            continue
        name = escaped(net)
        lines += [f"*D_NET {name} {arguments.cap_ff}", "*CONN"] + connections
        lines += ["*CAP", f"1 {name} {arguments.cap_ff}", "*END", ""]
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
