#!/usr/bin/env python3
# =====================================================================
# check_scan_shift.py
# Scan shift simulation through every chain of a stitched netlist
# =====================================================================

import argparse
import collections
import os
import random
import re

from check_common import (ROOT, KIT_VERILOG, CheckError, build_folder, main_guard, need_file, run, verdict)

NAME = "scan_shift"
FLAVOURS = ("L", "SL", "R")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_CELLS = ("SDFH",)
LATCHES = ("DHL", "DLL")
PLAIN_FLOPS = ("DFF", "SDFL", "ASYNC")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam"}


# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

Instance = collections.namedtuple("Instance", "name cell pins")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


def split_top(text, separator=","):
    """Split at separators outside brackets and braces."""
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def bits_of(expression, module):
    """Nets of an expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unread concatenation in {module.name}: {expression[:60]}")
        return [bit for part in split_top(expression[1:-1]) for bit in bits_of(part, module)]
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", expression):
        return [f"const_{char}" for char in expression.split("'")[1][1:]]
    name = clean(expression)
    whole = re.fullmatch(r"([\w$\.]+)", name)
    if whole and name in module.ports and module.ports[name][1] > 1:
        high, width = module.ports[name][0], module.ports[name][1]
        return [f"{name}[{high - index}]" for index in range(width)]
    if not name:
        raise CheckError(f"empty connection in {module.name}")
    return [name]


def read_netlist(path):
    text = need_file(path, "a netlist").read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(name)
        for statement in split_top(body, ";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                high = int(declaration[2]) if declaration[2] else 0
                low = int(declaration[3]) if declaration[3] else 0
                for port in declaration[4].split(","):
                    module.ports[clean(port)] = (high, abs(high - low) + 1, declaration[1])
            elif words[0] in KEYWORDS:
                continue
            elif words[0] == "assign":
                target, source = statement.split("assign", 1)[1].split("=", 1)
                for left, right in zip(bits_of(target, module), bits_of(source, module)):
                    module.alias[left] = right
            else:
                match = re.match(r"\s*([\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed statement in {name}: {' '.join(words)[:80]}")
                pins = {}
                for connection in split_top(match[3]):
                    pin = re.match(r"\s*\.\s*(\\\S+|[\w$]+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise CheckError(f"unparsed connection of {clean(match[2])} in {name}: {connection.strip()[:60]}")
                    if pin[2].strip():
                        pins[clean(pin[1])] = bits_of(pin[2], module)
                module.instances[clean(match[2])] = Instance(clean(match[2]), match[1], pins)
        modules[name] = module
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def pin_bits(module, instance, width_of):
    """Map pin bit names (SI, scan_in[1]) to nets for one instance."""
    result = {}
    for name, nets in instance.pins.items():
        width = width_of(instance.cell, name) or len(nets)
        if len(nets) == 1 and width == 1:
            result[name] = module.net(nets[0])
        else:
            high = width - 1
            for index, net in enumerate(nets):
                result[f"{name}[{high - index}]"] = module.net(net)
    return result


# ---------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------

def starts(cell, prefixes):
    return any(cell.startswith(prefix) for prefix in prefixes)


class Chains:
    """Traces scan chains of one module, passing through hardened blocks."""

    def __init__(self, modules, top, blocks):
        if top not in modules:
            raise CheckError(f"module {top} is not in the netlist")
        self.module = modules[top]
        self.blocks = blocks
        self.widths = {name: {port: spec[1] for port, spec in module.ports.items()} for name, module in modules.items()}
        self.widths.update({name: block["widths"] for name, block in blocks.items()})
        self.drivers = {}
        self.pins = {}
        for instance in self.module.instances.values():
            bits = pin_bits(self.module, instance, self.width)
            self.pins[instance.name] = bits
            for pin, net in bits.items():
                if self.is_output(instance.cell, pin):
                    self.drivers.setdefault(net, []).append((instance, pin))

    def width(self, cell, pin):
        return self.widths.get(cell, {}).get(pin)

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return pin.startswith("scan_out[") or pin.split("[")[0] in self.blocks[cell]["outputs"]
        if starts(cell, SCAN_CELLS) or starts(cell, PLAIN_FLOPS) or starts(cell, LATCHES):
            return pin in ("QN", "Q")
        if cell.startswith("ICG"):
            return pin == "GCLK"
        if cell.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in ("Y", "YN", "QN", "Q", "H", "L", "CON", "SN", "GCLK")

    def trace(self, port):
        """Walk back from a scan output to its scan input: (flops, inversions, cells in order)."""
        net, flops, inversions, order, seen = self.module.net(port), 0, 0, [], set()
        while True:
            if net in seen:
                raise CheckError(f"{port} loops at net {net}")
            seen.add(net)
            if re.fullmatch(r"scan_in\[\d+\]", net) or net == "scan_in":
                return net, flops, inversions, order
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"net {net} on the chain of {port} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            pins = self.pins[instance.name]
            if instance.cell in self.blocks:
                chain = pin
                inner = self.blocks[instance.cell]["chains"].get(chain)
                if inner is None:
                    raise CheckError(f"{instance.name}.{pin} is not a chain output of {instance.cell}")
                flops += inner[0]
                inversions += inner[1]
                order.append(f"{instance.name}:{chain}")
                net = pins.get(chain.replace("scan_out", "scan_in"))
            elif starts(instance.cell, SCAN_CELLS):
                flops += 1
                inversions += pin == "QN"
                order.append(instance.name)
                net = pins.get("SI")
            elif starts(instance.cell, LATCHES):
                # A lockup latch passes the bit on within the same cycle.
                order.append(instance.name)
                net = pins.get("D")
            elif starts(instance.cell, BUFFERS):
                net = pins.get("A")
            elif starts(instance.cell, INVERTERS):
                inversions += 1
                net = pins.get("A")
            else:
                raise CheckError(f"the chain of {port} passes through {instance.name} ({instance.cell})")
            if net is None:
                raise CheckError(f"{instance.name} on the chain of {port} has an open input")


def scan_outputs(module):
    if "scan_out" not in module.ports:
        raise CheckError(f"{module.name} has no scan_out port")
    high, width, _ = module.ports["scan_out"]
    return [f"scan_out[{index}]" for index in range(width)] if width > 1 or high else ["scan_out"]


def chain_table(modules, top, blocks):
    chains = Chains(modules, top, blocks)
    table = {}
    for port in scan_outputs(chains.module):
        source, flops, inversions, order = chains.trace(port)
        expected = port.replace("scan_out", "scan_in")
        if source != expected:
            raise CheckError(f"{port} is fed from {source}, not from {expected}")
        if flops == 0:
            raise CheckError(f"{port} has no scan cell on its chain")
        table[port] = (flops, inversions % 2, order)

    # Every scan cell sits on exactly one chain, and no plain flip-flop is left.
    stitched = collections.Counter(name for _, _, order in table.values() for name in order
                                   if name in chains.module.instances
                                   and not starts(chains.module.instances[name].cell, LATCHES))
    scan = [instance.name for instance in chains.module.instances.values() if starts(instance.cell, SCAN_CELLS)]
    plain = [instance.name for instance in chains.module.instances.values() if starts(instance.cell, PLAIN_FLOPS)]
    missing = [name for name in scan if name not in stitched]
    twice = [name for name, count in stitched.items() if count > 1]
    return table, missing, twice, plain


# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------

def cell_models(folder):
    """The kit's RVT models, renamed at run time for the other flavours."""
    sources = sorted(KIT_VERILOG.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5:
        raise CheckError(f"the kit's cell models are missing in {KIT_VERILOG}")
    models = list(sources)
    for flavour in ("L", "SL"):
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text(errors="replace"))
            copy = folder / source.name.replace("RVT", f"{flavour}VT")
            copy.write_text(text)
            models.append(copy)
    return models


def physical_stubs(modules, folder):
    """Empty modules for taps, fill and decaps, which the kit models leave out."""
    cells = sorted({instance.cell for module in modules for instance in module.instances.values()
                    if starts(instance.cell, ("TAPCELL", "FILLER", "DECAP"))})
    path = folder / "physical_cells.v"
    path.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in cells))
    return path


def wrapper(module, folder):
    """scan_dut: the netlist's top with its functional inputs held at 0."""
    lines = ["module scan_dut #(parameter int CHAINS = 1) (",
             "  input core_clk, input scan_en, input [CHAINS-1:0] scan_in, output [CHAINS-1:0] scan_out);",
             f"  {module.name} u_dut ("]
    connections = []
    for port, (high, width, direction) in module.ports.items():
        if port in ("core_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({width}'d0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    path = folder / "scan_dut.sv"
    path.write_text("\n".join(lines))
    return path


def chains_header(table, folder, cycles, seed):
    ports = list(table)
    count = len(ports)
    lengths = ", ".join(str(table[f"scan_out[{index}]" if count > 1 else "scan_out"][0]) for index in range(count))
    parities = "".join(str(table[f"scan_out[{index}]" if count > 1 else "scan_out"][1]) for index in reversed(range(count)))
    path = folder / "scan_chains.svh"
    path.write_text(f"localparam int CHAINS = {count};\n"
                    f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                    f"localparam logic [CHAINS-1:0] PARITY = {count}'b{parities};\n"
                    f"localparam int CYCLES = {cycles};\n"
                    f"localparam int SEED = {seed};\n")
    return path


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("netlist", help="stitched netlist of the level")
    parser.add_argument("--top", required=True, help="the level's module (sph_part, sph_top)")
    parser.add_argument("--chains", type=int, required=True, help="scan chains the level must have")
    parser.add_argument("--part", help="the partition's stitched netlist, for a top with partition instances")
    parser.add_argument("--part-module", default="sph_part")
    parser.add_argument("--extra", nargs="*", default=[], help="further models (SRAMs); tb/models by default")
    parser.add_argument("--out", default=None, help="build folder (build/checks/scan_shift/TOP)")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    folder = build_folder("scan_shift", arguments.top) if arguments.out is None else ROOT / arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    lines, passed = [], True

    # Chains of the partition, then of the level
    blocks, sources = {}, [need_file(ROOT / arguments.netlist, "the stitched netlist")]
    if arguments.part:
        part_modules = read_netlist(ROOT / arguments.part)
        part_table, missing, twice, plain = chain_table(part_modules, arguments.part_module, {})
        outputs = [port for port, spec in part_modules[arguments.part_module].ports.items() if spec[2] == "output"]
        blocks[arguments.part_module] = {
            "chains": {port: spec[:2] for port, spec in part_table.items()}, "outputs": outputs,
            "widths": {port: spec[1] for port, spec in part_modules[arguments.part_module].ports.items()}}
        for text, names in (("scan cells on no chain", missing), ("scan cells on two chains", twice),
                            ("flip-flops without scan", plain)):
            if names:
                passed = False
                lines.append(f"{arguments.part_module}: {len(names)} {text}: {', '.join(names[:5])}  FAIL")
        lengths = ", ".join(str(spec[0]) for spec in part_table.values())
        lines.append(f"{arguments.part_module}: chains of {lengths} cells")
        sources.append(ROOT / arguments.part)
    modules = read_netlist(ROOT / arguments.netlist)
    if arguments.part:
        modules.pop(arguments.part_module, None)
    table, missing, twice, plain = chain_table(modules, arguments.top, blocks)

    if len(table) != arguments.chains:
        passed = False
        lines.append(f"{len(table)} chains, {arguments.chains} expected  FAIL")
    if missing:
        passed = False
        lines.append(f"{len(missing)} scan cells on no chain: {', '.join(missing[:5])}  FAIL")
    if twice:
        passed = False
        lines.append(f"{len(twice)} scan cells on two chains: {', '.join(twice[:5])}  FAIL")
    if plain:
        passed = False
        lines.append(f"{len(plain)} flip-flops without scan: {', '.join(plain[:5])}  FAIL")

    # Shift twice the longest chain, so every cell is loaded and unloaded.
    cycles = 2 * max(spec[0] for spec in table.values()) + 64
    models = cell_models(folder)
    extra = [ROOT / path for path in arguments.extra] or sorted((ROOT / "tb/models").glob("*.sv"))
    header = chains_header(table, folder, cycles, random.Random(arguments.top).randrange(1, 1 << 30))
    netlists = list(modules.values()) + (list(part_modules.values()) if arguments.part else [])
    files = [*models, physical_stubs(netlists, folder), *extra, *sources, wrapper(modules[arguments.top], folder),
             need_file(ROOT / "tests/checks/scan/tb_scan_shift.sv", "the scan bench template")]
    listing = folder / "files.f"
    listing.write_text(f"+incdir+{folder}\n" + "".join(f"{path}\n" for path in files))

    hook = os.environ.get("SIM_FOUR_STATE", str(ROOT / "tools/sim_four_state.sh"))
    need_file(hook, "the four-state simulation hook")
    log = folder / "run.log"
    log.unlink(missing_ok=True)
    status = run([hook, listing, "tb_scan_shift", log], folder / "hook.log", arguments.timeout)
    text = log.read_text(errors="replace") if log.is_file() else ""
    results = re.findall(r"^SCAN chain (\d+) length=(\d+) parity=(\d) compared=(\d+) mismatches=(\d+) unknown=(\d+)$",
                         text, re.M)
    if len(results) != len(table) or not re.search(r"^SCAN end", text, re.M):
        raise CheckError(f"the bench did not finish (exit {status}), see {log}")
    for chain, length, parity, compared, mismatches, unknown in results:
        good = int(compared) > 0 and int(mismatches) == 0 and int(unknown) == 0
        passed &= good
        lines.append(f"chain {int(chain)}  {int(length):6d} cells  {'inverting' if int(parity) else 'true':9}  "
                     f"{int(compared):6d} bits compared  {int(mismatches)} wrong  {int(unknown)} unknown"
                     + ("" if good else "  FAIL"))
    if status != 0:
        passed = False
        lines.append(f"the simulator exited with {status}, see {log}")
    lines.append(f"netlist {arguments.netlist}, log {log}")
    return verdict(NAME, passed, lines)


if __name__ == "__main__":
    main_guard(NAME, main)
