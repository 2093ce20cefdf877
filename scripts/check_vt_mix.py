#!/usr/bin/env python3
# =====================================================================
# check_vt_mix.py
# Threshold-voltage mix of the partition, the top and both
# =====================================================================

import argparse
import collections
import fnmatch
import gzip
import re

from check_common import CheckError, main_guard, need_file, verdict

NAME = "vt_mix"
FLAVOURS = ("SL", "L", "R")
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decaps carry no logic and are left out of the mix.
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "endspecify", "function", "endfunction"}


def read_text(path):
    path = need_file(path, "a netlist or DEF")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def def_cells(text):
    """Counts of each master in a DEF's COMPONENTS section."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("the DEF has no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(entries) != int(section[1]):
        raise CheckError(f"the DEF declares {section[1]} components, {len(entries)} were read")
    return collections.Counter(master for _, master in entries), None


def verilog_modules(text):
    """Each module's instance counts by cell, from a structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
        counts = collections.Counter()
        # The first statement is the port list.
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            match = re.match(r"\s*(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(", statement, re.S)
            if not match:
                raise CheckError(f"unparsed statement in module {name}: {' '.join(words)[:80]}")
            counts[match[1]] += 1
        modules[name] = counts
    if not modules:
        raise CheckError("no module was read from the netlist")
    return modules


def flatten(modules, top, stop):
    """Leaf cell counts under top; modules named in stop stay as leaves."""
    memo = {}

    def leaves(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise CheckError(f"module {name} instantiates itself")
        total = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules and cell not in stop:
                for leaf, inner in leaves(cell, trail | {name}).items():
                    total[leaf] += inner * count
            else:
                total[cell] += count
        memo[name] = total
        return total

    return leaves(top, frozenset())


def read_level(path, top, stop):
    text = read_text(path)
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) and "COMPONENTS" in text:
        return def_cells(text)[0]
    modules = verilog_modules(text)
    if top is None:
        used = {cell for counts in modules.values() for cell in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise CheckError(f"{path} has {len(roots)} top modules ({', '.join(roots)}); name one with --*-module")
        top = roots[0]
    if top not in modules:
        raise CheckError(f"module {top} is not in {path}")
    return flatten(modules, top, stop)


def classify(cells, macros):
    flavours = collections.Counter()
    physical, macro, unknown = collections.Counter(), collections.Counter(), collections.Counter()
    for cell, count in cells.items():
        match = CELL.match(cell)
        if any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL):
            physical[cell] += count
        elif match:
            flavours[match[1]] += count
        elif any(fnmatch.fnmatch(cell, pattern) for pattern in macros):
            macro[cell] += count
        else:
            unknown[cell] += count
    return flavours, physical, macro, unknown


def row(name, flavours, limit):
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 0.0
    good = share <= limit
    if not total:
        return False, f"{name:<8} no standard cell was read  FAIL"
    text = (f"{name:<8} {total:8d} cells  SL {flavours['SL']:7d}  L {flavours['L']:7d}  R {flavours['R']:7d}"
            f"  SLVT {share:6.2f} %  (at most {limit:g} %)" + ("" if good else "  FAIL"))
    return good, text


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells, per level and overall")
    parser.add_argument("--part", help="partition netlist (.v) or DEF")
    parser.add_argument("--top", help="top netlist (.v) or DEF")
    parser.add_argument("--part-module", default="sph_part", help="the partition's module name")
    parser.add_argument("--top-module", default=None, help="top module of a hierarchical top netlist")
    parser.add_argument("--copies", type=int, default=4, help="partition instances the top must hold")
    parser.add_argument("--macro", action="append", default=["fakeram*"], help="macro masters (glob)")
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share limit in percent")
    arguments = parser.parse_args()
    if not arguments.part and not arguments.top:
        raise CheckError("give --part, --top or both")

    lines, passed, overall = [], True, collections.Counter()
    copies = 0
    if arguments.part:
        cells = read_level(arguments.part, arguments.part_module, set())
        flavours, physical, macro, unknown = classify(cells, arguments.macro)
        good, text = row("sph_part", flavours, arguments.limit)
        passed &= good
        lines.append(text)
        if unknown:
            passed = False
            lines.append(f"unclassified masters in {arguments.part}: " + ", ".join(f"{c} x{n}" for c, n in unknown.items()))
        lines.append(f"left out: {sum(physical.values())} tap, fill and decap cells, {sum(macro.values())} macros")
        part_flavours = flavours
    if arguments.top:
        cells = read_level(arguments.top, arguments.top_module, {arguments.part_module})
        copies = cells.pop(arguments.part_module, 0)
        flavours, physical, macro, unknown = classify(cells, arguments.macro)
        good, text = row("sph_top", flavours, arguments.limit)
        passed &= good
        lines.append(text + f"  (own cells, {copies} partition instances)")
        if unknown:
            passed = False
            lines.append(f"unclassified masters in {arguments.top}: " + ", ".join(f"{c} x{n}" for c, n in unknown.items()))
        lines.append(f"left out: {sum(physical.values())} tap, fill and decap cells, {sum(macro.values())} macros")
        overall.update(flavours)
    if arguments.part and arguments.top:
        if copies != arguments.copies:
            passed = False
            lines.append(f"the top holds {copies} instances of {arguments.part_module}, {arguments.copies} expected")
        for flavour in FLAVOURS:
            overall[flavour] += copies * part_flavours[flavour]
        good, text = row("overall", overall, arguments.limit)
        passed &= good
        lines.append(text + f"  (top and {copies} partitions)")
    return verdict(NAME, passed, lines)


if __name__ == "__main__":
    main_guard(NAME, main)
