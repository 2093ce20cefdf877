#!/usr/bin/env python3
# =============================================================================
# size_table.py
# Cell counts by unit from synthesized and routed netlists
# =============================================================================

import argparse
import collections
import contextlib
import hashlib
import io
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("fakeram", "sph_part")

UNIT_MODULES = {
    "ports": "ports and pins",
    "spares": "spare cells",
    "u_in_buf": "sph_in_buf",
    "u_fill": "sph_fill",
    "u_cfg": "sph_part_cfg",
    "u_jbank": "sph_jbank",
    "u_istore": "sph_istore",
    "u_hseq": "sph_hseq",
    "u_rec_prep": "sph_rec_prep",
    "u_pair_front": "sph_pair_front",
    "u_kernel": "sph_kernel",
    "u_combiner": "sph_combiner",
    "u_accum": "sph_accum",
    "u_test": "sph_hseq_test",
    "u_res_buf": "sph_res_buf",
    "u_ingress": "sph_ingress",
    "u_parse": "sph_parse",
    "u_station": "2 x sph_station",
    "u_return": "4 x sph_return",
    "u_arbiter": "sph_arbiter",
    "u_eos": "sph_eos",
    "u_egress": "sph_egress",
    "u_spine": "sph_spine",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
LANE = re.compile(r"^(.*)\.u_(mul|add)\w*\.g_window\[\d+\]\.g_unit$")


def fail(message):
    sys.exit("size_table.py: " + message)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def short_sum(text):
    return hashlib.sha256(text.encode()).hexdigest()[:12]


def split_path(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, macro_outputs):
        self.path = path
        text = read_text(path)
        self.sum = short_sum(text)
        if text.count("\nmodule ") + text.startswith("module ") != 1:
            fail(f"{path}: expected one flat module")
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path}: assign statements are not read")
        body = text.partition(");")[2]
        self.ports = {name: direction for direction, _, _, name in PORT_DECL.findall(body)}
        if not self.ports:
            fail(f"{path}: no port declarations found")

        # Every instance statement must be parsed, or the counts below are short.
        statements = len(re.findall(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(", body, re.M))
        instances = INSTANCE.findall(body)
        if statements != len(instances):
            fail(f"{path}: {statements:,} instance statements, {len(instances):,} parsed")

        self.cells = {}
        for cell_type, name, pins in instances:
            name = name.lstrip("\\")
            if cell_type.startswith(PHYSICAL_ONLY):
                continue
            connections = {}
            for pin, nets in PIN.findall(pins):
                connections[pin] = [net.strip().lstrip("\\").strip() for net in nets.strip("{} ").split(",") if net.strip()]
            if name in self.cells:
                fail(f"{path}: instance {name} appears twice")
            self.cells[name] = (cell_type, connections)
        if not self.cells:
            fail(f"{path}: no cell instances parsed")
        self.macro_outputs = macro_outputs
        for name, (cell_type, connections) in self.cells.items():
            if not connections:
                fail(f"{path}: instance {name} ({cell_type}) has no pins that could be parsed")
            if not any(self.is_output(cell_type, pin) for pin in connections) and not name.startswith("spare_"):
                fail(f"{path}: instance {name} ({cell_type}) has no known output pin")

    def is_output(self, cell_type, pin):
        if cell_type in self.macro_outputs:
            return pin in self.macro_outputs[cell_type]
        return pin in OUTPUT_PINS

    def kind(self, name):
        cell_type = self.cells[name][0]
        if name.startswith("spare_"):
            return "spare"
        if cell_type.startswith(MACROS):
            return "macro"
        if cell_type.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            return "register"
        if cell_type.startswith("ICG"):
            return "gate"
        return "logic"

    def graph(self):
        drivers = {}
        sinks = collections.defaultdict(list)
        for name, (cell_type, connections) in self.cells.items():
            for pin, nets in connections.items():
                for net in nets:
                    if re.match(r"^\d+'[bhd]", net):
                        continue
                    if self.is_output(cell_type, pin):
                        drivers[net] = name
                    else:
                        sinks[net].append((name, pin))
        fanout = collections.defaultdict(list)
        for net, loads in sinks.items():
            if net in drivers:
                fanout[drivers[net]].extend(loads)
        for net, direction in self.ports.items():
            if direction == "output":
                for bit_net in [n for n in drivers if n == net or n.startswith(net + "[")]:
                    fanout[drivers[bit_net]].append(("<port>", net))
        return fanout


def cell_base(cell_type):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell_type)


def is_buffer(cell_type):
    return cell_base(cell_type).startswith(("BUF", "HB"))


def is_inverter(cell_type):
    return cell_base(cell_type).startswith("INV")


# -----------------------------------------------------------------------------
# Units and attribution
# -----------------------------------------------------------------------------

def scope_of(name):
    parts = split_path(re.sub(r"\$_.*$", "", name))
    return ".".join(parts[:-1])


def unit_of(scope):
    parts = [re.sub(r"\[\d+\]$", "", part) for part in split_path(scope)]
    if parts and parts[0] == "u_spine":
        parts = [part for part in parts[1:] if not part.startswith("g_")] or ["u_spine"]
    if not parts or not parts[0].startswith("u_"):
        return "ports"
    return parts[0]


def attribute(netlist):
    # A logic cell belongs to the nearest register, clock gate or macro that
    # captures its output, so an operand multiplexer counts with its operator.
    fanout = netlist.graph()
    logic = [name for name in netlist.cells if netlist.kind(name) == "logic"]
    logic_set = set(logic)
    indegree = {name: 0 for name in logic}
    for name in logic:
        for load, _ in fanout.get(name, []):
            if load in logic_set:
                indegree[load] += 1
    order = [name for name in logic if indegree[name] == 0]
    for name in order:
        for load, _ in fanout.get(name, []):
            if load in logic_set:
                indegree[load] -= 1
                if indegree[load] == 0:
                    order.append(load)
    if len(order) != len(logic):
        fail(f"{netlist.path}: combinational loop through {len(logic) - len(order)} cells, cells cannot be attributed")
    nearest = {}
    for name in reversed(order):
        best = None
        for load, pin in fanout.get(name, []):
            if load == "<port>":
                candidate = (1, "ports")
            elif load in logic_set:
                if load not in nearest:
                    continue
                depth, scope = nearest[load]
                candidate = (depth + 1, scope)
            else:
                candidate = (1, scope_of(load) or "ports")
            if best is None or candidate < best:
                best = candidate
        if best is not None:
            nearest[name] = best
    return {name: (nearest[name][1] if name in nearest else None) for name in logic}


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def rst_table(headers, rows):
    text_rows = [[f"{cell:,}" if isinstance(cell, int) else str(cell) for cell in row] for row in rows]
    widths = [max(len(str(headers[column])), *(len(row[column]) for row in text_rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(
        cell.ljust(width) if column == 0 else cell.rjust(width)
        for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in text_rows] + [rule])


def print_table(caption, headers, rows):
    print(caption)
    print()
    print(rst_table(headers, rows))
    print()


def unit_rows(netlist, owner):
    registers = collections.Counter()
    vectors = collections.defaultdict(set)
    gates = collections.Counter()
    logic = collections.Counter()
    buffers = collections.Counter()
    for name, (cell_type, _) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "macro":
            continue
        if kind == "spare":
            logic["spares"] += 1
            continue
        if kind == "logic":
            unit = unit_of(owner[name]) if owner[name] is not None else "unloaded"
            logic[unit] += 1
            if is_buffer(cell_type) or is_inverter(cell_type):
                buffers[unit] += 1
            continue
        unit = unit_of(scope_of(name))
        if kind == "register":
            registers[unit] += 1
            vectors[unit].add(re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*$", "", name)))
        else:
            gates[unit] += 1
    units = sorted(set(registers) | set(gates) | set(logic), key=lambda unit: (unit in ("ports", "unloaded", "spares"), unit != "u_spine", unit))
    rows = []
    for unit in units:
        label = UNIT_MODULES[unit] if unit in ("ports", "spares") else f"{unit} ({UNIT_MODULES.get(unit, 'unknown')})"
        total = registers[unit] + gates[unit] + logic[unit]
        rows.append([label, len(vectors[unit]), registers[unit], gates[unit], logic[unit], buffers[unit], total])
    rows.append(["Total", sum(len(v) for v in vectors.values()), sum(registers.values()), sum(gates.values()),
                 sum(logic.values()), sum(buffers.values()), sum(registers.values()) + sum(gates.values()) + sum(logic.values())])
    return rows


def operator_rows(netlist, owner):
    lanes = collections.defaultdict(lambda: {"windows": set(), "bits": 0, "cells": 0})
    holds = collections.Counter()
    for name in netlist.cells:
        kind = netlist.kind(name)
        scope = scope_of(name) if kind == "register" else owner.get(name)
        if not scope:
            continue
        match = LANE.match(scope)
        if match:
            lane = scope[: scope.index(".g_window")]
            entry = lanes[lane]
            entry["kind"] = match.group(2)
            entry["windows"].add(scope)
            entry["bits" if kind == "register" else "cells"] += 1
        elif kind == "register" and ".g_hops." in scope:
            holds[unit_of(scope)] += 1
    rows = []
    units = sorted({lane.split(".")[0] for lane in lanes} | set(holds))
    for unit in units:
        own = {lane: entry for lane, entry in lanes.items() if lane.split(".")[0] == unit}
        multipliers = sum(len(entry["windows"]) for entry in own.values() if entry["kind"] == "mul")
        adders = sum(len(entry["windows"]) for entry in own.values() if entry["kind"] == "add")
        cells = sum(entry["cells"] + entry["bits"] for entry in own.values())
        rows.append([f"{unit} ({UNIT_MODULES.get(unit, unit)})", multipliers, adders, cells, holds[unit]])
    if rows:
        rows.append(["Total"] + [sum(row[column] for row in rows) for column in range(1, 5)])
    return rows


def other_operator_rows(netlist, owner):
    scopes = collections.Counter()
    for name in netlist.cells:
        kind = netlist.kind(name)
        scope = scope_of(name) if kind == "register" else owner.get(name)
        if scope and re.search(r"\.u_\w*(recip|rsqrt|mul|add|sub|norm|align)\w*$", scope) and not LANE.match(scope):
            scopes[scope] += 1
    return [[scope, count] for scope, count in sorted(scopes.items())]


def mix_rows(netlist):
    drivers = {}
    for name, (cell_type, connections) in netlist.cells.items():
        for pin, nets in connections.items():
            if netlist.is_output(cell_type, pin):
                for net in nets:
                    drivers[net] = name
    counts = collections.Counter()
    for name, (cell_type, connections) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "macro":
            continue
        if kind == "logic":
            if is_buffer(cell_type):
                kind = "buffer"
            elif is_inverter(cell_type):
                source = drivers.get(connections.get("A", [""])[0])
                kind = "qn inverter" if source and netlist.kind(source) == "register" else "inverter"
            else:
                kind = "logic"
        counts[kind] += 1
    return counts


# -----------------------------------------------------------------------------
# Growth from synthesis to routing
# -----------------------------------------------------------------------------

ADDED_CAUSES = [
    ("spare", re.compile(r"^spare_\d+_"), "spare cells"),
    ("hold", re.compile(r"^hold\d+$"), "hold buffers"),
    ("clock", re.compile(r"^(clkbuf_|clock_|sram_clock_)"), "clock tree buffers"),
    ("repair", re.compile(r"^(rebuffer|load_slew|input|output|split|wire|max_length)\d+$"), "repair buffers"),
    ("remap", re.compile(r"^remap\d+$"), "logic rebuilt by repair"),
]


HOLD_ENDPOINTS = ["macro inputs", "register data (D)", "scan enables (SE)", "scan inputs (SI)",
                  "output ports", "logic and clock gates"]


def hold_endpoints(routed):
    fanout = routed.graph()
    classes = collections.Counter()
    memo = {}

    def ends(name):
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        for load, pin in fanout.get(name, []):
            if load != "<port>" and re.match(r"^hold\d+$", load):
                found |= ends(load)
            elif load == "<port>":
                found.add("output ports")
            else:
                kind = routed.kind(load)
                if kind == "macro":
                    found.add("macro inputs")
                elif kind == "register" and pin == "SI":
                    found.add("scan inputs (SI)")
                elif kind == "register" and pin == "SE":
                    found.add("scan enables (SE)")
                elif kind == "register":
                    found.add("register data (D)")
                else:
                    found.add("logic and clock gates")
        memo[name] = found
        return found

    for name in routed.cells:
        if re.match(r"^hold\d+$", name):
            found = ends(name)
            if not found:
                fail(f"{routed.path}: hold buffer {name} drives nothing")
            classes[min(found, key=HOLD_ENDPOINTS.index)] += 1
    return [(label, classes[label]) for label in HOLD_ENDPOINTS if classes[label]]


def def_cells(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        fail(f"{path}: COMPONENTS declares {match.group(1)}, {len(components)} parsed")
    cells = {name.replace("\\", ""): master for name, master in components
             if not master.startswith(PHYSICAL_ONLY) and not master.startswith(MACROS)}
    return cells, short_sum(text)


def growth_rows(synthesized, start, routed):
    synth_cells = {name: cell[0] for name, cell in synthesized.cells.items() if synthesized.kind(name) != "macro"}
    routed_cells = {name: cell[0] for name, cell in routed.cells.items() if routed.kind(name) != "macro"}
    # The layout's start must be this netlist, scan swap aside. A netlist that
    # was synthesized again after the layout read it gives no growth.
    only_start = [name for name in start if name not in synth_cells]
    only_synth = [name for name in synth_cells if name not in start]
    changed = [name for name in synth_cells if name in start and start[name] != synth_cells[name]
               and not (synthesized.kind(name) == "register" and start[name].startswith("SDF"))]
    if only_start or only_synth or changed:
        fail(f"{synthesized.path} is not the netlist that the layout read: {len(only_start):,} cells only in the "
             f"layout's start, {len(only_synth):,} only in the netlist, {len(changed):,} of another master")
    removed = [name for name in start if name not in routed_cells]
    kept = [name for name in synth_cells if name in routed_cells]
    scan_swaps = sum(1 for name in kept if synthesized.kind(name) == "register" and routed_cells[name].startswith("SDF"))
    resized = sum(1 for name in kept if synth_cells[name] != routed_cells[name] and synthesized.kind(name) != "register")
    added = collections.Counter()
    unknown = []
    for name, cell_type in routed_cells.items():
        if name in start:
            continue
        if cell_type.startswith("TIE") and not name.startswith("spare_"):
            added["tie"] += 1
            continue
        for key, pattern, _ in ADDED_CAUSES:
            if pattern.match(name):
                added[key] += 1
                break
        else:
            unknown.append(name)
    if unknown:
        fail(f"{routed.path}: {len(unknown)} added cells of no known cause, such as {unknown[0]}")
    rows = [["Synthesized netlist", len(synth_cells)],
            ["Registers swapped to scan cells (count kept)", f"({scan_swaps:,})"],
            ["Kept cells resized or changed in threshold (count kept)", f"({resized:,})"],
            ["Cells removed by repair", -len(removed)]]
    for key, _, label in ADDED_CAUSES:
        rows.append([label[0].upper() + label[1:], added[key]])
    rows.append(["Tie cells split per load", added["tie"]])
    total = len(start) - len(removed) + sum(added.values())
    if total != len(routed_cells):
        fail(f"{routed.path}: growth adds to {total:,}, the netlist holds {len(routed_cells):,}")
    rows.append(["Routed cells", total])
    rows.append(["Growth factor", f"{total / len(synth_cells):.3f}"])
    return rows, added


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def measure_level(synth_path, routed_path, start_path, def_path, macro_outputs):
    synthesized = Netlist(synth_path, macro_outputs)
    routed = Netlist(routed_path, macro_outputs)
    owner = attribute(synthesized)
    start, start_sum = def_cells(start_path)
    routed_def, def_sum = def_cells(def_path)
    growth, added = growth_rows(synthesized, start, routed)
    routed_mix = mix_rows(routed)
    if len(routed_def) != sum(routed_mix.values()):
        fail(f"{def_path}: {len(routed_def):,} cells without taps, fill, decap and macros, "
             f"{routed_path} holds {sum(routed_mix.values()):,}")
    holds = dict(hold_endpoints(routed))
    if sum(holds.values()) != added["hold"]:
        fail(f"{routed_path}: {sum(holds.values()):,} hold buffers traced, {added['hold']:,} added")
    return {
        "inputs": [(synth_path, synthesized.sum), (start_path, start_sum), (routed_path, routed.sum), (def_path, def_sum)],
        "units": unit_rows(synthesized, owner),
        "operators": operator_rows(synthesized, owner),
        "others": other_operator_rows(synthesized, owner),
        "synth_mix": mix_rows(synthesized),
        "routed_mix": routed_mix,
        "growth": growth,
        "holds": holds,
    }


def partition_outputs(path):
    text = read_text(path)
    outputs = {name for direction, _, _, name in PORT_DECL.findall(text) if direction == "output"}
    if not outputs:
        fail(f"{path}: no output ports found")
    return outputs


def report(args):
    part_synth = args.part_synth or f"{args.part}/1_synth.v"
    top_synth = args.top_synth or f"{args.top}/1_synth.v"
    part = measure_level(part_synth, f"{args.part}/final.v", f"{args.part}/2_floorplan.def",
                         f"{args.part}/final.def", {})
    top = measure_level(top_synth, f"{args.top}/final.v", f"{args.top}/2_1_floorplan.def",
                        f"{args.top}/final.def", {"sph_part": partition_outputs(part_synth)})

    print(f"Generated by scripts/size_table.py from runs {args.part_run} and {args.top_run}, "
          f"RTL of commit {args.rtl}. Inputs and the first 12 digits of their sha256:")
    print()
    for path, digest in part["inputs"] + top["inputs"]:
        print(f"    {digest}  {path}")
    print()

    # Units and operators
    print_table(f"Partition, cells by unit in the synthesized netlist ({args.part_run}).",
                ["Unit", "Registers", "Bits", "Clock gates", "Logic", "Buf/inv", "Cells"], part["units"])
    print_table(f"Partition, shared FP24 operators ({args.part_run}).",
                ["Unit", "Multipliers", "Adders", "Lane cells", "Hold bits"], part["operators"])
    print_table(f"Top, own cells by unit in the synthesized netlist ({args.top_run}).",
                ["Unit", "Registers", "Bits", "Clock gates", "Logic", "Buf/inv", "Cells"], top["units"])
    if top["others"]:
        print_table(f"Top, operators recognisable by instance name ({args.top_run}).",
                    ["Operator", "Cells"], top["others"])

    # Cell classes
    classes = [("register", "Registers"), ("gate", "Clock gates"), ("buffer", "Buffers"),
               ("qn inverter", "Inverters behind a register"), ("inverter", "Other inverters"),
               ("logic", "Other logic")]
    mixes = [part["synth_mix"], part["routed_mix"], top["synth_mix"], top["routed_mix"]]
    print_table("Cell classes, synthesized and routed.",
                ["Class", "Partition, synth.", "Partition, routed", "Top, synth.", "Top, routed"],
                [[label] + [mix[key] for mix in mixes] for key, label in classes]
                + [["Total"] + [sum(mix.values()) for mix in mixes]])

    # Growth
    print_table("Growth from synthesis to routing by cause. Taps, fill, decap and macros are left out.",
                ["Cause", "Partition", "Top"],
                [[label, part_value, top_value] for (label, part_value), (_, top_value)
                 in zip(part["growth"], top["growth"])])
    if args.baseline_part:
        # The same table for an earlier layout of both levels beside this one
        base_part = measure_level(f"{args.baseline_part}/1_synth.v", f"{args.baseline_part}/final.v",
                                  f"{args.baseline_part}/2_floorplan.def", f"{args.baseline_part}/final.def", {})
        base_top = measure_level(f"{args.baseline_top}/1_synth.v", f"{args.baseline_top}/final.v",
                                 f"{args.baseline_top}/2_1_floorplan.def", f"{args.baseline_top}/final.def",
                                 {"sph_part": partition_outputs(f"{args.baseline_part}/1_synth.v")})
        levels = [base_part["holds"], part["holds"], base_top["holds"], top["holds"]]
        endpoints = [label for label in HOLD_ENDPOINTS if any(label in level for level in levels)]
        old, new = args.baseline_label, args.label
        print_table(f"Hold buffers by what the end of their chain drives, {old} ({args.baseline_run}) "
                    f"and {new} ({args.part_run}, {args.top_run}).",
                    ["Endpoint", f"Partition, {old}", f"Partition, {new}", f"Top, {old}", f"Top, {new}"],
                    [[label] + [level.get(label, 0) for level in levels] for label in endpoints]
                    + [["Total"] + [sum(level.values()) for level in levels]])
        print(f"Inputs of {old} and the first 12 digits of their sha256:")
        print()
        for path, digest in base_part["inputs"] + base_top["inputs"]:
            print(f"    {digest}  {path}")
        print()
    else:
        endpoints = [label for label in HOLD_ENDPOINTS if label in part["holds"] or label in top["holds"]]
        print_table("Hold buffers by what the end of their chain drives.", ["Endpoint", "Partition", "Top"],
                    [[label, part["holds"].get(label, 0), top["holds"].get(label, 0)] for label in endpoints]
                    + [["Total", sum(part["holds"].values()), sum(top["holds"].values())]])

    # Subsystem
    part_cells = [sum(part["synth_mix"].values()), sum(part["routed_mix"].values())]
    top_cells = [sum(top["synth_mix"].values()), sum(top["routed_mix"].values())]
    print_table("Subsystem, four partitions and the top's own cells.", ["Level", "Synthesized", "Routed"],
                [["Partition"] + part_cells, ["Top's own cells"] + top_cells,
                 ["Subsystem"] + [4 * part_value + top_value for part_value, top_value in zip(part_cells, top_cells)]])


def main():
    parser = argparse.ArgumentParser(description="Print the size tables of both levels.")
    parser.add_argument("--part", default="build/sph_part", help="partition build folder")
    parser.add_argument("--top", default="build/flowtop", help="top build folder")
    parser.add_argument("--part-synth", help="synthesized partition netlist, if not the build folder's")
    parser.add_argument("--top-synth", help="synthesized top netlist, if not the build folder's")
    parser.add_argument("--part-run", default="part-route-316e84d")
    parser.add_argument("--top-run", default="top-route-4281e4d")
    parser.add_argument("--rtl", default="616b106")
    parser.add_argument("--baseline-part", help="partition build folder of an earlier layout, for the hold table")
    parser.add_argument("--baseline-top", help="top build folder of that layout")
    parser.add_argument("--baseline-run", default="signoff-05630ca", help="the run that made that layout")
    parser.add_argument("--baseline-label", default="release 1.0")
    parser.add_argument("--label", default="release 1.1")
    args = parser.parse_args()
    if bool(args.baseline_part) != bool(args.baseline_top):
        fail("--baseline-part and --baseline-top go together")

    # Nothing is printed unless every input was read and every count adds up.
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        report(args)
    sys.stdout.write(output.getvalue())


if __name__ == "__main__":
    main()
